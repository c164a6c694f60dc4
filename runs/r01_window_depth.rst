r01: window depth from the first synthesis
==========================================

The shard was synthesized at SS with all three Vt flavours, a 1,111 ps clock,
30 ps uncertainty, a 5% late derate and 667 ps port budgets, once for each
window depth (RTL of commit 75bbe84).

============== ====== ========= =========== ==============
WINDOW_DEPTH   Cells  Registers Area (um2)  Slack estimate
============== ====== ========= =========== ==============
8              9,876  1,608     4,483       +9 ps
16             12,980 2,112     4,851       +1 ps
24             16,341 2,616     5,232       +3 ps
============== ====== ========= =========== ==============

Each window entry costs about 420 cells, so no legal depth reaches the plan's
24,000 cells per shard. We set the depth to 24, the nearest, and added no
logic to reach the estimate. The slack figures are the synthesis estimate
only.
