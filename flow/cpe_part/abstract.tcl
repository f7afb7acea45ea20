# cpe_part routed abstract
source [file join [file dirname [info script]] open.tcl]
read_db $build/8_finish.odb

# Write the abstract with every used layer blocked over the die
file mkdir $build/routed
write_abstract_lef -bloat_occupied_layers $build/routed/cpe_part.lef
puts "abstract $build/routed/cpe_part.lef written"
