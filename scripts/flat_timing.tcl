# ======================================================================
# flat_timing.tcl
# Flat timing of sce_top with its partitions
# ======================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set work      [file normalize $::env(FLAT_WORK)]
set part_out  [file normalize $::env(FLAT_PART_OUT)]
set top_out   [file normalize $::env(FLAT_TOP_OUT)]
set use_spef  [expr {![info exists ::env(FLAT_SPEF)] || $::env(FLAT_SPEF) ne "0"}]
set label     [format "%-6s %-5s" $mode $corner]
file mkdir $work

proc fail {reason} {
    puts [format "%-8s %s  %s" FAIL $::label $reason]
    exit 1
}

proc existing {path} {
    if {![file isfile $path]} { fail "missing file $path" }
    return $path
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Signoff names its corners after the Liberty process corner
switch $corner {
    slow    { set process SS }
    fast    { set process FF }
    default { fail "unknown corner $corner" }
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} { set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM }

# The ICG cells' clock arcs carry a when condition on ENA and SE. With
# either held at 1 by case analysis OpenSTA passes no edge through the
# gate and leaves its registers untimed, so a run-time copy of each
# sequential library is read with those conditions removed.
set libraries {}
file mkdir $work/liberty
foreach vt {RVT LVT SLVT} {
    lappend libraries [existing $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz]
    lappend libraries [existing $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
    lappend libraries [existing $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz]
    lappend libraries [existing $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz]

    set sequential [existing $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
    set copy $work/liberty/[file tail $sequential]
    set handle [open $sequential]
    set text [read $handle]
    close $handle
    set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {$removed == 0} { fail "no ICG when condition found in $sequential" }
    set scratch $copy.[pid]
    set handle [open $scratch w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $scratch $copy
    lappend libraries $copy
}
lappend libraries [existing $lib_dir/fakeram_256x128.lib]

# Timing groups on output ports of a few kit cells
suppress_msg 1212

foreach library $libraries {
    read_liberty $library
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

set part_netlist [existing [env_or FLAT_PART_NETLIST $part_out/layout/final.v]]
set top_netlist  [existing [env_or FLAT_TOP_NETLIST $top_out/layout/final.v]]
# With parasitics the top's constraints are read as sign-off applied them
# at this mode and corner (its effective SDC, every port budget resolved to
# a reference pin). The project's SDC counts port budgets from the mean
# clock arrival at the registers, and read on the flat netlist that mean
# takes in the partitions' registers too: in run 119 it moved the AXI
# budgets' reference from a top register at 551.7 ps to a partition
# register at 566.7 ps, and m_axi_wready read 15 ps less than at sign-off.
if {$use_spef} {
    set sdc [existing [env_or FLAT_TOP_SDC $top_out/timing/$mode/$process/effective.sdc]]
} else {
    set sdc [existing constraints/sce_top_$mode.sdc]
}

read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes sce_top]} {
    fail "sce_top does not link: a cell or module has no definition (see the log)"
}

set partitions [get_cells * -filter "ref_name == sce_part"]
if {[llength $partitions] != 8} {
    fail "[llength $partitions] instances of sce_part in $top_netlist, expected 8"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {$use_spef} {
    set top_spef  [existing [env_or FLAT_TOP_SPEF $top_out/parasitics/$process.spef]]
    set part_spef [existing [env_or FLAT_PART_SPEF $part_out/parasitics/$process.spef]]
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $part_spef
    }

    # Drivers with no load (dummy clock loads, unread inputs) carry no
    # parasitics and are left out of the count. A port is matched to the
    # net of its own name.
    report_parasitic_annotation -report_unannotated > $work/annotation.rpt
    set handle [open $work/annotation.rpt]
    set unannotated {}
    foreach line [split [read $handle] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} { continue }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} { continue }
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq ""} {
            lappend unannotated $name
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] > 0} { lappend unannotated $name }
    }
    close $handle
    if {[llength $unannotated] > 0} {
        fail "[llength $unannotated] loaded drivers or pins without parasitics, first [lindex $unannotated 0], see $work/annotation.rpt"
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC brings clocks, uncertainty, port budgets and the 5% derates.
# Without parasitics the project's SDC is read, whose at_mean_arrival
# helper refers port budgets to the tree only once it is built, which a
# synthesized netlist does not have.
set ::clock_tree_built $use_spef
if {$use_spef} {
    # Sign-off writes its SDC in ns and fF; this session counts in ps.
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
} else {
    read_sdc $sdc
}
if {$use_spef} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, so their arcs carry twice the
# margin, as in the partition's constraints.
set srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $srams] == 0} { fail "no fakeram_256x128 in the libraries read" }
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late  1.10 $srams

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints > $work/unconstrained.rpt
set handle [open $work/unconstrained.rpt]
set unconstrained [regexp -all -inline -line {^\s+\S+\s*$} [read $handle]]
close $handle

# Times are in ps, the ASAP7 Liberty unit, and printed in ns
proc ns {value} { return [format "%.3f" [expr {$value / 1000.0}]] }

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $work/hold.rpt

# Boundary paths
set boundary [get_pins -of_objects $partitions]
set crossing {}
foreach {check delay} {setup max hold min} {
    # A later search frees these path ends, so they are read out first
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        lappend crossing "$check none"
    } else {
        set worst [lindex $ends 0]
        lappend crossing [format "%s %s ns from %s to %s" $check [ns [get_property $worst slack]] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -digits 1 > $work/crossing_$check.rpt
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set failed [expr {$setup_wns < 0 || $hold_wns < 0 || [llength $unconstrained] > 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%-8s %s  setup WNS %s ns TNS %s ns (%d), hold WNS %s ns TNS %s ns (%d), %d unconstrained" \
    $verdict $label [ns $setup_wns] [ns $setup_tns] $setup_count \
    [ns $hold_wns] [ns $hold_tns] $hold_count [llength $unconstrained]]
foreach line $crossing {
    puts "         $label  boundary $line"
}
if {[llength $unconstrained] > 0} {
    puts "         $label  first unconstrained [string trim [lindex $unconstrained 0]], see $work/unconstrained.rpt"
}
if {!$use_spef} {
    puts "NOTE     $label  read without parasitics and with ideal clocks, so not a sign-off result"
    exit 1
}
exit $failed
