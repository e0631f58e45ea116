# ==============================================================================
# vt_share.tcl
# SLVT share of the standard cells against its limit
# ==============================================================================
# openroad -no_init -exit scripts/vt_share.tcl, with VT_DEF naming the DEF and
# VT_LIMIT the largest share in percent (32 by default). Sourced in a session
# that already holds the design, it only defines vt_share. Exits 1 when the
# share is over the limit or a cell's threshold voltage cannot be told.

proc vt_share {block} {
    set counts [dict create L 0 R 0 SL 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            lappend unknown $name
            continue
        }
        dict incr counts $vt
    }
    return [list $counts [lsort -unique $unknown]]
}

if {[info exists ::env(VT_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(VT_DEF)
    set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 32.0}]

    lassign [vt_share [ord::get_db_block]] counts unknown
    set total [tcl::mathop::+ {*}[dict values $counts]]
    foreach vt {L R SL} {
        puts [format "%-5s %7d cells  %5.1f %%" ${vt}VT [dict get $counts $vt] \
            [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}]]
    }
    if {[llength $unknown]} {
        puts "FAIL  cells of no known threshold voltage: [join $unknown { }]"
        exit 1
    }
    if {!$total} {
        puts "FAIL  no standard cells in $::env(VT_DEF)"
        exit 1
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    if {$share > $limit} {
        puts [format "FAIL  SLVT %.1f %% of %d cells, over %.1f %%" $share $total $limit]
        exit 1
    }
    puts [format "PASS  SLVT %.1f %% of %d cells, limit %.1f %%" $share $total $limit]
    exit 0
}
