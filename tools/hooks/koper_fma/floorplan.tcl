# The router's repairs would otherwise buffer every net that passes over a tile against switching
# neighbours, which no limit of the constraints asks for: at global route that took about 20,000 buffers.
set_signoff_parts -noise_cures 0
