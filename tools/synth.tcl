# ============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 cells
# ============================================================================

set design  $::env(DESIGN)
set out     $::env(OUT)
set sdc     $::env(SDC)
set sources [split [string trim $::env(SOURCES)]]
set macros  [split [string trim $::env(MACROS)]]
set boxes   [split [string trim $::env(BOXES)]]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

file mkdir $out
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first file sets the time unit (ps), so the standard cells come first
# and the SRAMs, whose views are in ns, last.
foreach vt $::env(VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
    read_lef -library $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}

# Weak cells follow the platform's list. DFFHQx4, DFFLQx4 and DFFASRHQNx1
# have no scan twin, scan flops go in after the floorplan, and latches serve
# only as lockups, which the scan steps place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Flops and clock gates stay regular Vt whatever else is read.
set_dont_use -quiet {DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# ============================================================================
# Design
# ============================================================================

# Registers keep their RTL names and polarity, even where they are constant
# or equal to others, because sign-off's comparison with the RTL pairs them
# by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [split [string trim $::env(RESETS)]]

# Each revision cell stays a module of its own, with its ports as written,
# so that its tie cells reach the ID read logic and no constant crosses into
# the read multiplexer. A later stepping then changes a bit in metal alone.
set_keep_hierarchy -ports top_revision_cell*

foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$sources

# ============================================================================
# Constraints and build
# ============================================================================

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree cancels at the ports as it does between registers. A latency of
# 0 keeps the estimate from charging the tree to port paths.
set_clock_latency 0 [all_clocks]

# Register clock gating, for the products that set it. The layout joins
# each inserted gate's test enable to scan_en. The workload's port
# activity, where given, decides which banks pay.
set gating [expr {[info exists ::env(CLOCK_GATING)] ? [string trim $::env(CLOCK_GATING)] : ""}]
if {$gating ne ""} {
    set_clock_gating {*}$gating
}

set power_weight [expr {[info exists ::env(POWER_WEIGHT)] ? [string trim $::env(POWER_WEIGHT)] : ""}]
if {$power_weight ne ""} {
    read_activity -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
    synthesize -stages $out/stages -power $power_weight
} else {
    synthesize -stages $out/stages
}

if {$gating ne ""} {
    write_hints $out/hints
}

# ============================================================================
# Reports and netlist
# ============================================================================

report_results               > $out/results.txt
report_estimate              > $out/estimate.txt
report_cell_usage            > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_wns                   > $out/wns.txt
report_tns                   > $out/tns.txt

# One flat module, as the layout and the checks read it. Cells of a kept
# module carry its path, as in u_registers.g_revision[0].u_cell.u_tie_high.
write_netlist -flat -paths $out/$design.v
