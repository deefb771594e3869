# Scan flip-flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and flavour
# Both store the data inverted and have only QN, so the outputs keep their polarity. The database cannot swap masters
# whose pins differ, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> drive flavour]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFH${drive}_$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops"

# Stop on any flip-flop left without a scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "scan swap: [$inst getName] ($name) has no scan twin"
    }
}
