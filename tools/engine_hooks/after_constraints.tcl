# The engine's stages leave out the router's cures of nets that neighbours
# may throw (inputs of blocks, wires over the lanes). No limit asks for them,
# and at global routing they added 37,294 buffers on 34,831 nets, which took
# the top to about 139,000 cells.
set_signoff_parts -noise_cures 0
