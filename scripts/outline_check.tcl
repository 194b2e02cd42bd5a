# Outline and utilization of a DEF (DEF) against the floorplan targets. The outline is
# the one fixed in the floorplan settings (CONFIG, flow/config.mk by default), and the
# starting utilization is taken from the current synthesized netlist (NETLIST). START and
# RATIO are the targets, START_MARGIN in points and RATIO_MARGIN in percent.
set root [file normalize [file dirname [info script]]/..]
set start_target [expr {[info exists ::env(START)] ? $::env(START) : 48.0}]
set start_margin [expr {[info exists ::env(START_MARGIN)] ? $::env(START_MARGIN) : 1.0}]
set ratio_target [expr {[info exists ::env(RATIO)] ? $::env(RATIO) : 1.5}]
set ratio_margin [expr {[info exists ::env(RATIO_MARGIN)] ? $::env(RATIO_MARGIN) : 1.0}]
set limit [format "%s+-%s%%,%s+-%s%%" $start_target $start_margin $ratio_target $ratio_margin]

proc give_up {text} {
    global limit
    puts "outline_check: $text"
    puts "CHECK outline missing $limit FAIL"
    exit 1
}

# LIBRARY AND DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
    give_up "no DEF given, or no such file"
}
read_def $::env(DEF)

source $root/scripts/synth_area.tcl
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/flow/synth/saki_efe.v"}]
if {![file exists $netlist]} {
    give_up "no synthesized netlist $netlist"
}
if {[catch {lassign [synth_area $netlist] synth_cells synth_macros} message] ||
    [catch {lassign [fixed_outline $root/$config] planned_die planned_core} message]} {
    give_up $message
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]
set failed 0

# FIXED OUTLINE
# The layout must carry the outline of the floorplan settings.
foreach {name planned box} [list die $planned_die $die core $planned_core $core] {
    foreach want $planned have [box_um $box] {
        if {abs($want - $have) > 0.001} {
            puts "outline_check: $name is ([join [box_um $box] { }]) um, $config gives ($planned)"
            set failed 1
            break
        }
    }
}

# STARTING UTILIZATION
set start [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
puts [format "outline_check: starting utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $start $synth_cells $synth_macros $core_area]
if {abs($start - $start_target) > $start_margin} {
    set failed 1
}

# ASPECT RATIO
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "outline_check: die %.3f x %.3f um, height %.4f times the width" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - $ratio_target) > $ratio_target * $ratio_margin / 100.0} {
    set failed 1
}

# FINAL UTILIZATION
# Cells, taps and macros over the core, as placed. Fill and decap are left out.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } else {
        set cells [expr {$cells + $size}]
    }
}
set final [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "outline_check: final utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2), for information" \
    $final $cells $macros]

set value [format "start=%.2f%%,ratio=%.4f,final=%.2f%%" $start $ratio $final]
puts "CHECK outline $value $limit [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
