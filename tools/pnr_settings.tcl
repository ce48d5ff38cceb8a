# The router's repair buffers nets that neighbours may throw, over and among the slices, which no limit of the
# specification asks for. Those buffers filled the middle channel, so the cures are off.
set_signoff_parts -noise_cures 0
