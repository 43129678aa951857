# HOLD MARGIN OF THE GLOBAL ROUTE STAGE
# The stage repairs hold with HOLD_SLACK_MARGIN, which the tree stage reads too. GRT_HOLD_MARGIN
# gives this stage a margin of its own.
if {[env_var_exists_and_non_empty GRT_HOLD_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
}
