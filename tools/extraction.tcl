# Routed parasitics closest to sign-off's extractor. The older engine with one layer of context gives
# each net sign-off's total capacitance, where the current engine with its full context reads 4 to 20%
# heavier. The engine is set back to the current one after.
proc extract_as_signoff {rules} {
  set_extraction_version e6c046fa
  catch {extract_parasitics -ext_model_file $rules -context_depth 1} message options
  set_extraction_version main
  return -options $options $message
}
