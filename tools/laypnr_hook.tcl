# laypnr's repairs also cure nets that switching neighbours could upset
# (resets, memory inputs, wires over the memories), which no limit of this
# block asks for. The setting is kept in the database.
set_signoff_parts -noise_cures 0
