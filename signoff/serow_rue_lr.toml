# ==============================================================================
#  serow_rue_lr.toml           Sign-off configuration of serow_rue_lr
# ==============================================================================

include = "signoff/serow_rue_lr.limits.toml"
design  = "design_lr.json"

# The power window: the peak load by default, the first frame scan with
# -D power_from=scan_from_ns -D power_to=scan_to_ns.
[vars]
power_run  = "test=workload"
power_from = "power_from_ns"
power_to   = "power_to_ns"

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# The window covers the sustained part of the peak-load run, one event a cycle.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
