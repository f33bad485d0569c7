set out $::env(FLOW_OUT)
read_db $out/2_floorplan.odb

# scan flops
# Each DFFHQN becomes the SDFH of the same drive and threshold. The SDFH has
# QN only, like the DFFHQN, so the functional polarity is unchanged. SI stays
# open until the chains are stitched by location after placement. A flop keeps
# the placement group of the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops swapped: $swapped"

# clock gate test enables
# Gates that synthesis inferred have SE tied off. Tie every gate to scan_en, so
# that no register behind a gate stops shifting.
set tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied
}
puts "clock gates tied to scan_en: $tied"

write_db $out/3_scan.odb
write_def $out/3_scan.def
