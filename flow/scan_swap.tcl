# Scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin
# SDFH has only QN, like the DFFHQN flops it replaces, so D, CLK and QN keep their
# nets. The masters differ in pin count, so each flop is made anew under its name.
# Its scan input loops back from its own QN until the chains are stitched, so that
# no input is left open.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq ""} { error "scan: no scan twin for $name" }
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${inst_name}.scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set pin [[$term getMTerm] getName]
        $term disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [[$scan_flop findITerm QN] getNet]
    if {$output ne "NULL"} { [$scan_flop findITerm SI] connect $output }
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    incr swapped
}

# Open every clock gate in shift
# Gates that synthesis inferred have their test enable tied low.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    if {[$term getNet] eq $scan_enable} continue
    set old [$term getNet]
    $term disconnect
    $term connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[[$driver getMaster] getType] eq "CORE_TIELOW" || [string match TIELO* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

set left {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF(HQ|LQ)} [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
puts "scan: $swapped flops swapped, [llength $left] left without a twin, $gates clock gates opened to scan_en"
if {[llength $left]} { puts "scan: left as they are: [lrange $left 0 9]" }

# Join the new flops to the supplies
global_connect
