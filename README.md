# Serow-RUE

Serow-RUE is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts photon events from the
TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods), filters each histogram
with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and resolves range from the
residues of the peaks across the three periods. It sends two results per macropixel and frame to the point-cloud
packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2, built from one RTL at two
levels:

| Level | Bins a period | SRAMs | Core clock | Outline | Release |
|---|---|---|---|---|---|
| `serow_rue` | 512 to 1,024 | 12 x RM_IHPSG13_1P_256x64_c2_bm_bist | 150 MHz (133.3 MHz served) | 2,687.52 x 1,375.92 um | 3.0 (`0ae188e`); this commit adds the mended crossings and handshake outputs, signed off in run 26 |
| `serow_rue_lr` | 512 to 2,048 | 12 x RM_IHPSG13_1P_512x64_c2_bm_bist | 133.3 MHz | 2,818.08 x 1,799.28 um | 4.0, not yet made; signed off in run 26 |

![Routed layout of serow_rue](doc/figures/layout.png)

![Routed layout of serow_rue_lr](doc/figures/layout_lr.png)

The pictures show the routed blocks of run 26, `serow_rue` above and `serow_rue_lr` below, both built from a fresh
clone of commit `4e48de4`: two columns of six SRAMs facing their channels, the filter lanes, peak pickers and pairing
unit in the spine, events entering on the west edge and results leaving on the east edge. They are `make layout`'s
pictures, made small by `scripts/layout_picture.py`.

## Since release 3.0: resets at the crossings and the ports

A core reset cleared the status request while the ring had already seen it, and so reopened the status holding
register while the ring loaded the mirror; in the apply handshake the same pattern let the core take one request
twice. At a reset, `ev_ready`, `res_valid` and `ring_out_valid` fell through the asynchronous clear of their
registers, which no output budget timed, so a layout could bring the fall to the pin after the neighbour's capture
of the third edge. Both levels now carry both mends (specification, sections 9 and 10; design review, rows C1 to
C3):

- RTL (`rtl/cfg_sync.sv`): the status request and the apply acknowledge have no reset, and the ring loads the
  mirror only from a request raised after its own reset. `make equivalence-release` proves the synthesized netlist
  of `serow_rue` equal to the RTL of release 3.0 with that change applied
  (`tests/cases/release_changes_status_handshakes.patch`), and nothing else.
- RTL (`rtl/ingress.sv`, `rtl/egress.sv`, `rtl/ring_node.sv`): each handshake output is its register AND the
  domain's synchronized reset, so its fall at a reset is an output path from the reset synchronizer that the
  sign-off command times with the port's output delay. At zero delay the ports are unchanged, and `make
  equivalence-release` proves it with the same patch.
- Test: `make check-handshakes` sweeps core, ring and joint resets across every phase of both handshakes on
  `cfg_sync` alone, from X and from eight drawn register states. It fails on the RTL of release 3.0 and passes on
  both levels; it runs in `make ci` and `make signoff`. `make check-reset-ports`, one of `make signoff`'s checks,
  runs the test `reset_ports` on the routed netlist with the delays of the slow and fast corners and samples the
  three outputs at their budget points from each reset's third edge on. The layouts of run 25 passed it, but with
  the reset's wire to the `res_valid` register of `serow_rue` 0.30 ns later, which their constraints allowed, it
  fails (run 26).
- Timed runs: the SDF now carries the registers' reset arcs, which the timer wrote as 0.0 ns, and wires to output
  ports under half a picosecond are raised to 1 ps, which the simulator dropped (tools notes, section 7).
- Flow: clock buffers are sized up at the ECO stage where the extracted route slows a sink's clock; spare tie cells
  stand in the middle of their group; loads left inside a channel mouth move to its nearer end before their ties
  are placed; the spare clearance on the channel side of a mouth is 100 um at both levels.
- Layouts: both levels were laid out again from a fresh clone of `4e48de4` by `make signoff` (run 26, section
  "Targets and results"). The layout of `serow_rue` is no longer that of release 3.0.

The metal-only ECO of release 1.3 (`eco/`, result bit 41 on the spares of release 1.2) is not needed by these
layouts. It stays in the tree, outside the build and CI, and runs at commit `b46e6c3`.

## Release 4.0, the long-range level

The long-range level `serow_rue_lr` takes histograms of up to 2,048 bins a period for receivers of longer range. It
is the RTL of `serow_rue` with the parameter `BINS` at 2,048, the 512x64 SRAM and an outline of its own
(specification, section 19; interface, section 11). At its default parameter `serow_rue` is release 3.0 with the
mended crossings above.

- RTL: every width that the bin count reaches follows `BINS`. The pairing unit reduces the start residue and the
  step against N, 2N and 3N, since one subtraction no longer suffices (design review, row D1). Two clock gates,
  on the bank's kept count and the BIST controller's state, exist only in the long-range level.
- Testbench and model take the bin count of the level. The new test `bin_counts` covers the bin counts of row D1
  with targets at every hypothesis, bins 1,024 to 2,047, ranges up to 16,383, and a count saturated in the last bin
  of a period-0 histogram at both sizes. The testbench now plans with the core period that the simulator runs, so
  it passes at 6.667 ns as well.
- Layout: the height is the column stack, with channels of 142, 208 and 142 um sized from the nets that cross them,
  and the width is set by 54% utilization. The SRAM clock leads the registers by 0.90 to 0.92 ns at the slow corner
  (run 26: 0.80 to 0.89 ns, the flow's figure) for the slower read of the 512x64 macro, and the read-modify-write loop carries no hold delay cell.
- `make signoff` and `make ci` take both levels, one after the other. `make DESIGN=serow_rue_lr TARGET` builds or
  checks the long-range level alone.

Release 3.0 was also built again from a fresh clone of `0ae188e` and signed off in one piece (run 22): `make
signoff` ended with status 0 in 65 minutes, with SIGNOFF PASS (30 checks) and every design check, and the release
run gave SIGNOFF PASS in 15 minutes, on a layout identical to run 19's. The fall of the static drop from release 2.1
to 3.0 is traced in run 21 and the specification, section 14.5: it came from the placement draw and the pin
placement at the event port, not from the grid.

Release 4.0 is not made. After the mends of the crossings and the handshake outputs, a fresh clone of `4e48de4`
(run 26) built both levels by `make signoff` with an empty HOME: the command gave SIGNOFF PASS with its record for
each, every design check passed but the bad case of `check-reset-ports` on `serow_rue_lr`, which was too weak for
that layout and is mended in `7760a3e`, so the whole run ended with status 2 after 148 minutes. The check passed on
that build with the mended case, but `make signoff` was not run again as a whole. The hand-off views of both levels
were written and fail their read-back by up to 2 ps (`handoff_gate_views`). The release runs (`--release`) were not
made.

## Earlier releases

Each release stays buildable from its commit, and its run record gives its figures.

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | `21e71b3` | 08 | First release at 133.3 MHz: RTL, layout, scan, both modes signed off |
| 1.1 | `7dd843b` | 09 | Clock gates of the frame-scan datapath, frame scans below the peak load |
| 1.2 | `67a4959` | 10 | Spare cells in the base layers |
| 1.3 | `b46e6c3` | 11 | Result bit 41 as a metal-only ECO on the spares of release 1.2 |
| 2.0 | `16953de` | 15 | Bit 41 in the RTL, bank datapath gates, gated spares, a denser spine cover |
| 2.1 | `f1d9988` | 18 | Peak-load run with every count bit toggling, timed simulation, ECO net split |
| 3.0 | `0ae188e` | 19, 22 | The 150 MHz grade, local tie cells, one-hot mask and enable registers of the bank |

## Targets and results

The table gives each target against its measured value for both levels in run 26, on the layouts that a fresh
clone of commit `4e48de4` built by `make signoff`, unless the last column names another source. Release 3.0 of `serow_rue`
has its own figures in run 19 (commit `0ae188e`). The IR limits are those of the specification, 2% per rail and
1.5% at every clock-tree cell at 1.25 times the peak-load power, which the sign-off command checks as 1.6% and 1.2%
at that power.

| Target | Limit | `serow_rue` | `serow_rue_lr` | Source |
|---|---|---|---|---|
| Core clock | 150 MHz (`serow_rue`), 133.3 MHz (`serow_rue_lr`) | 6.666 ns, 1 ps inside 150 MHz | 7.5 ns | constraints |
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.226 ns (release 3.0: +0.175 ns) | +0.580 ns | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.103 ns | +0.127 ns | command |
| Setup slack, shift at 20 MHz | >= 0 | +5.497 ns (`core_rst_n` to `ev_ready` through the reset bypass and gate) | +7.288 ns | command |
| Output budget of the handshakes' fall at a reset, through the gates | setup slack >= 0 (budgets 2.7, 3.4 and 16 ns) | slow: `ev_ready` +0.625 ns, `res_valid` +0.333, `ring_out_valid` +21.770; fast: +2.498, +1.943, +22.952 | slow: +2.714, +1.520, +21.935; fast: +3.851, +2.911, +23.010 | command |
| Handshake outputs low at their budget points from a reset's third edge, timed simulation at the slow corner | fall before the point | `ev_ready` 5.563 ns (point 6.569), `res_valid` 5.327 (5.869), `ring_out_valid` 3.225 (25.106) after the second edge; the fast corner passes | `ev_ready` 4.360 (7.214), `res_valid` 4.871 (6.514), `ring_out_valid` 3.207 (25.241); the fast corner passes | check-reset-ports |
| SRAM clock lead at the slow corner | 0.7 ns or more (`serow_rue_lr`) | 0.47 to 0.54 ns | 0.80 to 0.89 ns | flow |
| Peak-load power (workload window) | sets the IR check | 33.86 mW (1.17 mW a macro added) | 34.59 mW (1.37 mW a macro added) | command |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VDD 5.90 mV (0.49%), VSS 5.86 mV | VSS 3.79 mV (0.32%), VDD 3.29 mV | command |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | VDD 2.86 mV, VSS 3.39 mV (0.28%) of 2,542 cells | VDD 2.82 mV, VSS 3.01 mV (0.25%) of 2,664 cells | check-clock-ir |
| Static drop at the timed peak load, typical corner | <= 1.6% | VDD 5.99 mV, VSS 5.97 mV (0.50%) at 35.89 mW | VSS 3.91 mV (0.33%), VDD 3.40 mV at 36.84 mW | check-timed-ir |
| Windows against the peak load, priced alike | <= 100% (95% for the frame scans) | low_counts 92%, scans 70% and 71%, clear 74%, BIST 70% | low_counts 93%, scans 68% and 68%, clear 78%, BIST 76% | check-modes-power |
| Drop at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 2.23 mV, VSS 2.50 mV in the clear, below the peak | VDD 2.31 mV, VSS 2.65 mV in the clear, below the peak | check-window-ir |
| Every count bit toggling in the peak-load window | every bit of every count | every bit, RTL and netlist | every bit but the kept count, gated at 2,048 bins, which stays still | check-deep-counts |
| Timed runs of the final netlist, workload and random, three corners | bench passes, every notice explained, SDF taken whole | passes; the timed peak load draws 107% of the window without delays | passes, the wires to `scan_out` raised to 1 ps; the timed peak load draws 107% | check-timed-power |
| Stuck-at fault coverage of the final netlist | test coverage near 94.5% | 94.70%, 5,755 patterns (release 3.0: 94.78%) | 95.05%, 6,583 patterns (run 23: 95.17%) | make fault-coverage |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000; the run saturate passes (520 in run 19) | 1,000; the run saturate passes (520 in run 23) | runs workload, saturate |
| Cells after synthesis | ceiling 64,000 (`serow_rue`), 80,000 (`serow_rue_lr`) | 38,186 | 40,529 | command |
| Die area | 3,660,000 to 3,735,000 um2 (`serow_rue`) | 3,697,813 um2 | 5,070,515 um2, ratio 1.59 | command |
| Utilization at placement after scan insertion | 54% | 55.4% | 55.2% | check-floorplan |
| Global-route overflow, reduced capacity, eight placement draws | at most 3 tracks each | draws not run on this netlist (at `eccc506` none of eight within 3); this layout 12 (open) | draws not run on this netlist (at `eccc506` four of eight within 3); this layout 0 | make grt-seeds at `eccc506`, flow |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | 852 in 112 groups, 12 of them clock gates, 1.67% | 1,022 in 144 groups, 14 of them clock gates, 1.90% | check-spares |
| Coverage, lines and branches | >= 90% | 99.5% and 98.9% | 99.5% and 98.9% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 80% | 90% and 95% | command |
| Scan shift through all eight chains | every bit | 2,053 bits, 8 chains of 916 or 917 | 2,052 bits, 8 chains of 946 or 947 | check-scan |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | check-xprop |
| Crossings under resets | no mirror load within a core period of a change, one request circulating | passes, least gap 100.069 ns, 1,200 resets a handshake | passes, least gap 97.567 ns, 1,200 resets a handshake | check-handshakes |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | command |
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks and the record written (lock not applicable in the clone; 29 with the lock on the development build) | SIGNOFF PASS, 28 checks and the record written (29 on the development build) | command |
| `make signoff` from a fresh clone | status 0 | status 2 at `4e48de4`: every check passed but the bad case of check-reset-ports on `serow_rue_lr`, mended in `7760a3e` (run 26) | as for `serow_rue`, one run of both | run |
| Hand-off views read back | within 5 ps | fails: the slow view's `ev_ready` and `res_valid` through the gates up to 7.0 ps late (open) | fails: the slow view's `res_valid` 6.6 ps late (open) | check-handoff |

Run 26 gives the other figures and the failures in the run; run 25 those on the way to the layouts of the mended
crossings.

## Grades

Release 3.0 is signed off at 150 MHz. Its layout also serves 133.3 MHz, since no path of either mode uses a half
cycle. These checks of release 3.0 cover the slower grade as well: setup at the slow corner and the port budgets,
which only gain time at a longer period with the same external delays in ns; hold at both corners, which does not
depend on the period; the one-period bounds of the crossings and asynchronous inputs (6.666 ns against 7.5 ns);
static IR drop, since at the same activity a cycle the slower clock draws less; and everything that does not depend
on the clock (equivalence, structure, DRC, LVS, scan, stuck-at faults, four-state reset). The testbench of release 3.0
passes all sixteen runs on the RTL of release 3.0 at 7.5 ns as well (commit `a8f955e`, run 19), but these checks
were not run at 133.3 MHz on this release: the testbench on the netlists, coverage and mutants, the frame-scan,
clear and BIST windows priced at that clock, and the timed simulation, whose delays against the bench's sample
points change with the period. Release 2.1 remains the signed-off build for 133.3 MHz.

## Status

Closed for `serow_rue` in run 26, at this commit: the full-size RTL with the mended crossings and gated handshake
outputs and its testbench, coverage and mutants in CI, the proof against release 3.0 with the change of the
crossings, the unit check of the handshakes under resets, the layout to GDS with scan, clock tree, routing and ECO
stage from a fresh clone, timing in both modes at both corners at 150 MHz with the handshakes' fall at a reset held
to the output budgets, static IR drop at the peak load, DRC and LVS, the sign-off command's whole run (SIGNOFF PASS
with its record), and every design check, the timed simulation and the timed drop among them. Release 3.0
(`0ae188e`, runs 19 and 22) remains the released build, with its fault coverage, hand-off views, spare trial and
metal-only ECO method.

Closed for `serow_rue_lr` in run 26, at this commit: the RTL, testbench and model at 2,048 bins with both mends,
coverage and mutants, timing in both modes at both corners at 133.3 MHz, the sign-off command's whole run (SIGNOFF
PASS with its record), static IR drop at the peak load, the clock-tree cells, the clear and the BIST, the timed
peak load, the mode windows, scan, the four-state reset check, the handshakes under resets, the outputs through a
reset, the floorplan, tie and spare checks, and both gate proofs at 2,048 bins. The outline and channel table are
those of run 20, and the stuck-at fault coverage of run 26's netlist is 95.05%.

Open, each on its own row of `tb/pending`:

- `grt_overflow_draw` (both levels): on the netlists of the mended crossings, eight placement draws give `serow_rue`
  7 to 113 tracks over the reduced capacity at the end of global routing, none within the 3-track target, and
  `serow_rue_lr` 0 to 33, four within it; none is short of real tracks. The layouts of run 26 end at 12 and 0
  tracks and route with no violation; their netlists got no draws.
- `forward_and_bist_gates` (`serow_rue`): the two extra clock gates stay out of `serow_rue`. `serow_rue_lr`
  carries both.
- `handoff_gate_views`: `make check-handoff` fails at both levels, since the slow views give the new paths from
  the reset synchronizer through the gates to `ev_ready` and `res_valid` 5.5 to 7.0 ps later than the routed block,
  against 5 ps. The timer tables those arcs at loads of 2.7 and 108 fF around the constraints' 10 and 20 fF. The
  error lies on the late side, and every other arc agrees.
- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST; tried again in run 26. `make
  check-window-ir` stands in.
- `release_equivalence_case`: one bad case of `make equivalence-release-cases`, an inverter before a drop counter,
  ends undecided after nine minutes, so the case run fails. The other case is refuted in 32 s.
- `lr_mutant_draw`: the second mutant draw (`--seed 2`) of `serow_rue_lr` catches 24 of 30, against 26. The
  default draw that the command runs passes.
- `lr_spare_trial_cases`: `make DESIGN=serow_rue_lr spare-trial` maps both lanes onto the spares, but its bad cases
  name cells of `serow_rue`'s netlist and do not run on the long-range level.
- `redundant_faults`, `timing_simulation`, `eco_gate_opening`: unchanged from release 3.0.

Closed at this commit and off the list: `lr_timed_port_wires` (the simulator dropped wires to output ports under
half a picosecond, which the SDF copy now raises to 1 ps, and `check-timed-power` of `serow_rue_lr` passes) and
`timed_scan_notices` (on the layout of run 26 the timed runs of `serow_rue` give no notice that the check does not
explain). The handshakes' fall at a reset, which the bound on the core reset's path did not hold to the output
budgets, is gated and timed (design review, row C4).

Closed in release 4.0's work and off the list: `bench_period` (the testbench plans with the period the simulator runs,
and all runs pass at 6.667 ns) and `saturation_corners` (the run `bin_counts` saturates the last bin of a period-0
histogram at both sizes).

Weaknesses found on the way, not on that list:

- `serow_rue`, release 3.0: hold delay cells stand on the read-modify-write loop, 1.40 ns on its worst path, since
  the SRAM clock leads the bank's registers by little at the fast corner, and at 150 MHz the timed peak load,
  35.33 mW priced alike, lies 7% above the command's 33.10 mW; `make check-timed-ir` solves it at 0.28% (run 19).
- `serow_rue` keeps two latent faults of the flow that `serow_rue_lr` fixes behind level settings: the SRAM branch
  is aimed before the clock buffers are sized, and the spare cover can miss the strip above the top macros. Its
  layout changed in runs 25 and 26 only by the mends and the fixes that its checks asked for.
- `serow_rue_lr`: the tree's spaced routing rule stays on the roots alone, which no check holds to its spacing. The
  SRAM clock lead moved from 0.50 to 0.97 ns over the first four layouts of run 20, since the branch's delay cells
  come in coarse steps. Its ties are planned within 20 um of their loads for the crowded mouth ends, which takes
  1,965 tie cells against 1,473 at 30 um (check-floorplan). The BIST enables from the spine into the east column were the worst
  setup paths of run 23, which the lead costs.
- `serow_rue_lr`: the kept count's gate takes it out of the peak-load window, and whether a stimulus with same-word
  cycles, which load it, draws more than the window was not measured.
- The static drop depends on the pin placer and on the placement draw at the event port: 3.28 to 3.50 mV across the
  draws of release 3.0, 4.78 mV with release 2.1's packed pins (run 21), 6.16 mV on `serow_rue` and 5.60 mV on
  `serow_rue_lr` in run 25, and 5.90 and 3.79 mV in run 26, at input buffers of the event port; nothing spreads the `ev_*` pins.
- The judge of `check-timed-power` has no rule for a notice on a scan input while scan enable is low. Run 25's layout
  of `serow_rue` gave one, at `u_ring_node.ring_out_data[5]`, fed from the core tree through a lockup latch; run
  26's gives none, but another layout can.
- In shift mode the gates put `core_rst_n` and `ring_rst_n` on a path to the handshake outputs through the reset
  bypass, which sets the shift mode's setup slack (+5.497 ns on `serow_rue`).
- The clock tree of `serow_rue`'s run 26 came out 0.2 ns longer and with 0.53 ns of skew at the slow corner, against
  0.35 ns in run 25, with no change to the tree's settings; it still closes, and no setting was tuned to it.
- Slack moves by up to 0.3 ns between layouts of one netlist, so no setting was tuned on one layout's figure.

## Hand-off views

After `make signoff`, `make handoff` writes the views of the routed block into `build/serow_rue/handoff/` and `make
check-handoff` reads them back against it, and `make DESIGN=serow_rue_lr handoff check-handoff` does the same for the
long-range level in `build/serow_rue_lr/handoff/`, with files named after it. None of them is committed. `make eco-handoff` and `make eco-check-handoff`
do the same for the layout of a metal-only ECO after `make eco-signoff`.

| File | Contents |
|---|---|
| `serow_rue.gds` | Merged GDS of the routed block with the kit's cells and SRAMs |
| `serow_rue.v` | Final netlist |
| `serow_rue.func.sdc`, `serow_rue.shift.sdc` | Constraints of the functional and scan shift modes |
| `serow_rue_slow.spef`, `serow_rue_fast.spef` | Extracted parasitics of the slow and fast corners |
| `serow_rue.lef` | Block abstract |
| `serow_rue_slow.lib`, `serow_rue_fast.lib` | Timing views, each written in a session of its own corner |
| `serow_rue.activity.tcl` | Peak-load activity of the run `workload` on the final netlist, with its window |
| `ir_VDD.png`, `ir_VSS.png` | Static drop per rail at the peak load |
| `MANIFEST.txt` | Each file with its source, its hash and the commit |

The integration notes (`doc/integration.rst`) give the outline, pins, taps, blockages, clock insertion delay and
skew, port budgets, resets, ring chaining and the block's share of the die's IR budget. Their measured figures (insertion
delay, skew, port timing, drop, spares) are those of release 3.0 and, for `serow_rue_lr`, of run 23;
the layouts of run 26 were not measured into them, and their own views come from `make handoff`. The IR record and its hot
spots are in sections 14 and 15 of the specification.

## Use

The scripts run in the project's own Python environment, `build/python`, which `make python-env` builds from
Debian's Python 3 with the pinned packages of `scripts/requirements.txt` in about 20 seconds. To run them in another
Python, give `PYTHON_EXE` on the make command line. A `PYTHON_EXE` in the shell environment is not taken.
`make tools-present` looks for every program and Python module that the targets below use, and `make ci`,
`make signoff`, `make handoff` and `make fault-coverage` run it first. The test command, which CI runs after
`make python-env`, is

    make ci

For each level in turn, `serow_rue` and then `serow_rue_lr`, it runs the sign-off command's function checks (lock,
design, bench, coverage, mutants), the flow through global placement with its own constraint, macro and supply
checks, equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed layout,
and the floorplan and scan check on the layout with spares (`make DESIGN=LEVEL ci` runs one level). For `serow_rue`
it also proves the RTL equal to that of release 3.0 (`make equivalence-release`). CI's script passed on a clean
clone of `03a47a6` with an empty HOME in 889 s for both levels, 878 s of them in `make ci`.

Every target builds serow_rue unless `DESIGN` names the long-range level: `make DESIGN=serow_rue_lr layout` builds
`serow_rue_lr` into `build/serow_rue_lr` with its own constraints, level settings (`flow/levels/`), design file and
sign-off configuration.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, a few minutes
    make signoff          # both levels: the command's whole run and the frame scan windows, then the design checks
    make equivalence-release  # serow_rue's synthesized netlist against the RTL of release 3.0
    make check-timed-power  # one of make signoff's checks: timed runs of the final netlist and glitch shares
    make check-timed-ir   # one of make signoff's checks: the drop of both rails at the timed peak load
    make check-reset-ports  # one of make signoff's checks: handshake outputs at their budget points through each reset
    make handoff          # after make signoff: the views above
    make check-handoff    # the views read back against the routed block
    make fault-coverage   # after make layout: stuck-at coverage and patterns of the final netlist, about 25 minutes
    make gating-table     # after make signoff: register groups clocked in cycles without a change of data
    make gate-margins     # after make signoff: setup and hold slack into every clock gate's enable
    make congestion-nets  # after make layout: the nets on every overflowing edge of the first global route
    make grt-seeds        # the flow's own placement and seeds 2 to 8 through global route, each held to 3 tracks
    make path-classes     # after make signoff: the worst setup path of each class, placed and routed
    make channel-table    # after make grt: nets against tracks in each macro channel at the strap columns
    make spare-trial      # the compares of release 1.3 mapped onto the spares of the layout, nothing applied
    make eco-functional ECO_PATCHES="rtl.patch bench.patch"   # a metal-only ECO on the routed layout, in build/eco
    make eco-signoff      # the command's whole run on the ECO'd layout, then its design checks

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere. Every
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` of `serow_rue` took 65
minutes on eight threads in run 22. Two
builds of one layout are compared by `build/python/bin/python scripts/release_hashes.py` on their GDS, netlist,
DEF and SPEF files, since the GDS and the SPEF carry the date of the run.

## Required tools

- `signoff`, the sign-off command, version 1.6d. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in
  [tools/README.rst](tools/README.rst). Every file that names them lives in `tools/`.
- OpenROAD (pictures, the power of the mode windows, the read-back of the views), KLayout (the sign-off command's
  DRC and LVS), Verilator, and SymbiYosys with Yosys and Yices (one proof).
- Debian's Python 3 with its venv module (`python3-venv`). `make python-env` installs KLayout's Python module (GDS
  merge, congestion map), matplotlib and NumPy (IR maps, floorplan picture) and Pillow (README picture) into
  `build/python`.
- A C++17 compiler and the Yices SAT solver `yices-sat` for the fault coverage run, which builds its fault
  simulator from `scripts/atpg/` into `build/`.
- GNU patch, which applies the patches of an ECO to a copy of the RTL, testbench and model.
- The IHP SG13G2 kit under `$PDK_ROOT` and the flow's platform views under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, in the order of `rtl/files.f` |
| `model/`, `tb/` | Reference model, self-checking testbench of both levels and the open items (`tb/pending`) |
| `constraints/` | SDC of the functional and scan shift modes of each level |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, and the settings of each level in `flow/levels/` |
| `eco/` | Metal-only ECO: patch extraction, spare assignment, the script on the routed layout, its sign-off configuration and the spare trial |
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration and the locked limits of each level |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`runs/signoff.csv` is written by the sign-off command's `--record`.
