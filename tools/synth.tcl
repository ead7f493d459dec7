# =============================================================================
# synth.tcl
# Gate synthesis of one level with gatesyn
# =============================================================================

# Settings arrive as key=value words, the sources as the other words
array set setting {lanes {} blackbox {} effort medium threads 4 vts {RVT LVT}}
set sources {}
foreach word $argv {
    if {[regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        set setting($key) $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![info exists setting($key)]} {
        error "synth.tcl needs $key=..."
    }
}
set top $setting(top)
set out $setting(out)
file mkdir $out

set_thread_count $setting(threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, cells first because the first library sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $setting(vts) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's bars, and DFFHQx4 and DFFLQx4, which have no scan twin.
# Scan flops are swapped in after placement. Clock gates come only from the
# RTL, because no gating is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their RTL names and stored values, so sign-off's RTL check
# can pair them with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
if {$setting(lanes) ne ""} {
    lappend options -parameter LANES=$setting(lanes)
}
if {$setting(blackbox) ne ""} {
    lappend options -blackbox $setting(blackbox)
}
read_rtl -top $top {*}$options $sources

# The constraints take the grade's period from the environment, and a line
# that cannot run is only a warning here, so its absence stops the run
if {![info exists ::env(FOGBANK_PERIOD_PS)]} {
    error "synth.tcl needs FOGBANK_PERIOD_PS, the grade's period in ps, from the project's make"
}
read_sdc -read_dir /opt/signoff $setting(sdc)

# The port budgets count from the mean clock arrival at the registers, so the
# estimate takes a balanced tree and times ports from the register edge. Left
# to itself it would give inputs the tree's depth and take it from outputs.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also where the enable is always on
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort $setting(effort) -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results          > $out/results.txt
report_cell_usage       > $out/cell_usage.txt
report_design_area      > $out/area.txt
report_estimate         > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/timing.txt
report_check_types      > $out/design_rules.txt
report_self_check       > $out/self_check.txt

# Cell classes: threshold flavour, scan candidates and their scan twins' area
array set flavour {}
set cells      0
set area       0.0
set flops      0
set scan_extra 0.0
set kept_flops 0
set gates      0
set macros     0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    incr cells
    set area [expr {$area + $cell_area}]

    if {[regexp {^fakeram} $master] || $master eq $setting(blackbox)} {
        incr macros
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        incr flavour($tag)
    }
    if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size tag]} {
        incr flops
        set twin [get_lib_cells */SDF${edge}x${size}_ASAP7_75t_$tag]
        set scan_extra [expr {$scan_extra + [get_property $twin area] - $cell_area}]
    } elseif {[regexp {^DFF} $master]} {
        incr kept_flops
    } elseif {[regexp {^ICG} $master]} {
        incr gates
    }
}
set flavoured 0
foreach tag [array names flavour] {
    incr flavoured $flavour($tag)
}

set summary [open $out/summary.txt w]
puts $summary "level                  $top"
puts $summary "lanes                  [expr {$setting(lanes) eq {} ? {default} : $setting(lanes)}]"
puts $summary "threshold flavours     $setting(vts)"
puts $summary "cells                  $cells"
puts $summary "macros and blocks      $macros"
puts $summary "scan flops             $flops"
puts $summary "unscanned flops        $kept_flops"
puts $summary "clock gates            $gates"
puts $summary [format "area um2              %.1f" $area]
puts $summary [format "area with scan um2    %.1f" [expr {$area + $scan_extra}]]
foreach tag {R L SL} {
    set count [expr {[info exists flavour($tag)] ? $flavour($tag) : 0}]
    puts $summary [format "share %-16s %.1f%% (%d)" ${tag}VT [expr {$flavoured ? 100.0 * $count / $flavoured : 0.0}] $count]
}
puts $summary [format "worst setup slack ps   %.1f" [worst_slack -max]]
puts $summary [format "total negative ps      %.1f" [total_negative_slack -max]]
close $summary
