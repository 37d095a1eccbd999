# tool-specific steps of the layout stages after placement
LAYOUT_HOOKS := tools/backend.tcl
export LAYOUT_HOOKS
