# inputs of a gate timed one by one, as sign-off times them
# Timed as switching together, a few multi-input gates read up to 8 ps slower than at sign-off.
set_joint_inputs 0
