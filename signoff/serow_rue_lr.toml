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

[files]
synth = "build/serow_rue_lr/synth.v"
def   = "build/serow_rue_lr/final.def"
gds   = "build/serow_rue_lr/final.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/serow_rue_lr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/serow_rue_lr.shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the port resets straight to the registers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each port reset is taken by a two-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cfg_sync.cfg_request", "u_core.u_cfg_sync.applied_valid", "u_core.u_cfg_sync.bist_request",
          "u_core.u_cfg_sync.status_ack"]
reason = "apply, applied-copy valid, BIST and status acknowledge lines from the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cfg_sync.core_running", "u_core.u_cfg_sync.cfg_ack", "u_core.u_cfg_sync.reload_want",
          "u_core.u_cfg_sync.bist_ack", "u_core.u_cfg_sync.status_request"]
reason = "core running, apply and BIST acknowledge, reload and status request lines from the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cfg_sync.applied"]
reason = "the applied copy is held still while a transfer is pending, and the working copy loads it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cfg_sync.status_hold", "u_core.u_cfg_sync.core_ready_hold"]
reason = "the status holding register is captured as its request rises and held until the mirror has loaded it, through a reset of either domain, and the mirror loads it through a clock gate opened by the synchronized request"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock tree to the ring clock tree"

[[allow]]
what   = "constant_output"
names  = ["res_data[40]"]
reason = "reserved bit of the result word, zero by the interface specification, section 5.1; bit 39 carries the range at 2,048 bins"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# The window covers the sustained part of the peak-load run, one event a cycle.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# The timer weighs each SRAM's access energy by its enables' duty cycles and
# prices the twelve at 7.18 mW in the workload window at 7.5 ns, where their
# counted accesses and input transitions give 23.64 mW (make check-modes-power).
# A twelfth of the difference is added to every macro. Both figures were taken
# with the three bin counts at 2,048, because word A of the window (bins 1,364
# to 1,367) lies above the bin counts that reset leaves.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.37
