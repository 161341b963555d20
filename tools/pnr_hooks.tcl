# Options of the layout tool that OpenROAD lacks; the stages add them where these are set.
# The tree builder trades skew for slack unless it is bounded, and the clock check allows
# 30 ps between the port registers and the mean.
set ::cts_tool_options {-max_skew 30}

# Extraction goes to the timer at once, with no SPEF file between.
set ::extract_tool_options {-for_timing}
