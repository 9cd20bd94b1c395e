# Buffers and resized cells added after the grid was built have no supply
# connections until the global rules are applied again.
global_connect
