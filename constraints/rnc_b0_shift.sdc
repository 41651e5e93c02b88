# ============================================================================
# rnc_b0_shift.sdc : B0 scan shift mode constraints, in ps and fF
# ============================================================================

# The A0 constraints of this mode, then the two B0 rules
source [file join [file dirname [file normalize [info script]]] rnc_shift.sdc]

# ----------------------------------------------------------------------------
# Hold uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------
# Data nets are held to 80 ps. The clock tree is frozen at A0 and keeps the
# A0 limit of 120 ps. OpenSTA takes the tighter of the two limits on the
# pins of a propagated tree, so scripts/check_b0_slew.tcl measures the
# data nets and the clock nets each against its own limit.
set_max_transition 80  [current_design]
set_max_transition 120 -clock_path [all_clocks]
