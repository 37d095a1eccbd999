# The layout stages after placement source this file of tool-specific steps.
LAYOUT_HOOKS := tools/backend.tcl
export LAYOUT_HOOKS
