# ============================================================================
# timing_hook.tcl   Layout timer settings for timing models
# ============================================================================

# Inputs of one gate that carry one signal are timed one by one, as the
# sign-off timer and a chip timer reading the models do. Timed as switching
# together, they took 5.2 ps off an AO32 hold arc in the capture model that
# flat timing of the capture mode did not take off (run 16).
set_joint_inputs 0
