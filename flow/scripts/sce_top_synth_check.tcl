# ======================================================================
# sce_top_synth_check.tcl
# Partition black box and register names at top synthesis
# ======================================================================

# sce_part must come from the partition's Liberty view. Elaborated from
# RTL instead, all eight partitions would be synthesized into the top.
if {[llength [tee -q -s result.string select -list =sce_part]] == 0} {
  error "sce_part is not in the design; its Liberty view was not read"
}
if {![rtlil::has_attr -mod sce_part blackbox]} {
  error "sce_part was elaborated from RTL, not taken from its Liberty view"
}

# ----------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------

# The RTL comparison pairs registers by name. Two kinds of change broke
# the pairing: equal registers merged into one (the four row copies of
# u_dist.row_load_valid, registers loaded from the same stage in u_ctrl),
# and the small array u_dist.credit widened into two 16-bit memory words.
# The arrays are mapped to flops here, one word an entry, and every flop
# is kept, since opt_merge leaves cells with keep alone. Flops that nothing
# reads are still trimmed.
yosys proc
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}
