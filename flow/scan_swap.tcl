# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_fanout $::env(SCAN_TIE_FANOUT)

# The DFFASRHQN flops of the reset synchronizers and of the banks' test hold
# have no scan twin and stay.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF(H|L)QNx\d_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge vt]} {
        lappend plain [list [$inst getName] $edge $vt]
    }
}

set tie_net NULL
set tied 0
set ties 0
foreach entry [lsort -index 0 $plain] {
    lassign $entry name edge vt
    set inst [$block findInst $name]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # SDFH and SDFL have only QN, like DFFHQN, so D, CLK and QN move over unchanged.
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }

    # SI waits on a shared tie-low until the chains are stitched.
    if {$tied % $tie_fanout == 0} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] scan_tie_$ties]
        set tie_net [odb::dbNet_create $block scan_tie_$ties]
        [$tie findITerm L] connect $tie_net
        incr ties
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    incr tied
}
# Repair would give every SI pin a tie cell of its own, so the tie nets stay as they are.
foreach net [$block getNets] {
    if {[string match scan_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "scan: $tied flops swapped, $ties tie cells on SI"
