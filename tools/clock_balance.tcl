# ============================================================================
# clock_balance.tcl   Router hook that evens out the routed clock tree
# ============================================================================

# Sourced by flow/balance.tcl. The router's own command reroutes and
# extracts each round, and keeps a round only if the worst setup slack,
# hold and the design rules allow it. The skew aim is the clock tree
# stage's.
repair_clock_tree -max_skew $::clock_max_skew -extract_args "-ext_model_file $::extraction_rules" \
  -route_args "-droute_end_iter 10"
