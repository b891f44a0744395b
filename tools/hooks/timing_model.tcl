# Timing model arcs

# Time each input of a gate on its own, as OpenSTA does, so that the model agrees with the
# block timed at the SoC top. Inputs on one net are otherwise taken as switching together.
set_joint_inputs 0
