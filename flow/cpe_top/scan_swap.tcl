# cpe_top scan flop swap

# Replace each DFFHQN with the SDFH of the same drive and Vt
# The two masters differ in pin count, which swapMaster refuses, so each flop is rebuilt under its own name.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Refuse a flop that has no scan twin
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {![string match SDFH* $master] && ![string match ICG* $master] && $master ni {cpe_part fakeram_256x64}} {
        error "scan: [get_full_name $cell] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops swapped to scan flops"
