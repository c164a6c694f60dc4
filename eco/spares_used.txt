# Spare cells taken by metal-only changes
# Written by flow/eco_plan.py from the ECO stage (make eco-spares-list); do not edit.
# level    instance             change
lli_top    spare_0_AND2_1       errors_drain_stalled
lli_top    spare_0_AO221_1      errors_drain_stalled
lli_top    spare_0_NOR2_1       errors_drain_stalled
lli_top    spare_0_OA332_1      errors_drain_stalled
lli_top    spare_0_SDFH_1       errors_drain_stalled
