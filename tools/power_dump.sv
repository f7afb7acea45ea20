// Port dump for power

module power_dump;

  string file;

  // dump the signals of each scope that POWER_SCOPES lists, one level deep
  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      file = "power.vcd";
    $dumpfile(file);
    $dumpvars(1, `POWER_SCOPES);
    $display("power_dump: writing %s", file);
  end

endmodule
