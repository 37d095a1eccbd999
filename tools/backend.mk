# tool-specific steps of the layout stages after placement
LAYOUT_HOOKS := tools/backend.tcl
export LAYOUT_HOOKS

# the router's extraction at its setting closest to sign-off's, for the extraction correlation only
EXTRACTION_HOOKS := tools/extraction.tcl
export EXTRACTION_HOOKS
