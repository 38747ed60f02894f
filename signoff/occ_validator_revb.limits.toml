# Validator top level, revision B: the specification's targets of the
# 1.05 GHz timing ECO on revision A's routed top (T29, 138,673 instances
# without fillers). Included by the revision B configuration beside
# occ_validator.limits.toml.
kind = "block"
kit  = "asap7"

# clk at 1.05 GHz
[[goal]]
figure = "period_ns"
max    = 0.9524

# Sizing, threshold swaps, buffering and moves touch at most 4% of the
# instances; an instance both resized and moved counts twice
[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 5546
