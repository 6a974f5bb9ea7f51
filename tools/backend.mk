# BACK END
# Options and checks of laypnr beyond OpenROAD's commands, which the back-end stages take from
# these variables.
CTS_TOOL_ARGS := -max_skew 50 -useful_skew 0 -clone_clock_gates
FINISH_TOOL_CHECKS := tools/finish_checks.tcl
export CTS_TOOL_ARGS FINISH_TOOL_CHECKS
