# ============================================================================
# views_timing.tcl   Router timing settings of the timing models
# ============================================================================

# The router times the inputs of a gate that carry one signal as switching
# together, which shortens early delays through reconvergent logic. The
# sign-off timer and an integrator's timer take them one at a time, so the
# models are written that way too. With the default, the early path from
# apb_paddr through the response logic came out 32 ps shorter than flat
# timing, and the hold arcs of the model by as much more pessimistic.
set_joint_inputs 0
