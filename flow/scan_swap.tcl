# Scan flop swap: every flop becomes its SDFH twin, with SE on scan_en and SI left for stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        # Any other flop or latch has no scan twin here, so it would be left out of the chains.
        if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
            utl::error FLW 901 "[$inst getName] is a $master, which has no scan twin in this flow"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setLocation {*}$location
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Swapped $swapped flops for their scan twins."
