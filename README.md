# Serow-RUE

Serow-RUE is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts photon events from the
TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods), filters each histogram
with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and resolves range from the
residues of the peaks across the three periods. It sends two results per macropixel and frame to the point-cloud
packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2, built from one RTL at two
levels:

| Level | Bins a period | SRAMs | Core clock | Outline | Release |
|---|---|---|---|---|---|
| `serow_rue` | 512 to 1,024 | 12 x RM_IHPSG13_1P_256x64_c2_bm_bist | 150 MHz (133.3 MHz served) | 2,687.52 x 1,375.92 um | 3.0 (`0ae188e`) |
| `serow_rue_lr` | 512 to 2,048 | 12 x RM_IHPSG13_1P_512x64_c2_bm_bist | 133.3 MHz | 2,818.08 x 1,799.28 um | 4.0, not yet signed off |

![Routed layout of serow_rue](doc/figures/layout.png)

![Routed layout of serow_rue_lr](doc/figures/layout_lr.png)

The pictures show the routed blocks, `serow_rue` of release 3.0 (run 19) above and `serow_rue_lr` of the build of
`53bf8d9` (run 23) below: two columns of six SRAMs facing their channels, the filter lanes, peak pickers and pairing
unit in the spine, events entering on the west edge and results leaving on the east edge. They are `make layout`'s
pictures, made small by `scripts/layout_picture.py`.

## Release 4.0, the long-range level

The long-range level `serow_rue_lr` takes histograms of up to 2,048 bins a period for receivers of longer range. It
is the RTL of `serow_rue` with the parameter `BINS` at 2,048, the 512x64 SRAM and an outline of its own
(specification, section 19; interface, section 11). `serow_rue` stays as released: at its default parameter the
synthesized netlist is byte for byte that of release 3.0, `make equivalence-release` proves its RTL equal to that
of release 3.0, and its layout is unchanged.

- RTL: every width that the bin count reaches follows `BINS`. The pairing unit reduces the start residue and the
  step against N, 2N and 3N, since one subtraction no longer suffices (design review, row D1). Two clock gates,
  on the bank's kept count and the BIST controller's state, exist only in the long-range level, whose placement
  draws route with them.
- Testbench and model take the bin count of the level. The new test `bin_counts` covers the bin counts of row D1
  with targets at every hypothesis, bins 1,024 to 2,047, ranges up to 16,383, and a count saturated in the last bin
  of a period-0 histogram at both sizes. The testbench now plans with the core period that the simulator runs, so
  it passes at 6.667 ns as well.
- Layout: the height is the column stack, with channels of 142, 208 and 142 um sized from the nets that cross them,
  and the width is set by 54% utilization. The SRAM clock leads the registers by 0.88 to 0.97 ns at the slow corner
  for the slower read of the 512x64 macro, and the read-modify-write loop carries no hold delay cell.
- `make signoff` and `make ci` take both levels, one after the other. `make DESIGN=serow_rue_lr TARGET` builds or
  checks the long-range level alone.

Release 3.0 was also built again from a fresh clone of `0ae188e` and signed off in one piece (run 22): `make
signoff` ended with status 0 in 65 minutes, with SIGNOFF PASS (30 checks) and every design check, and the release
run gave SIGNOFF PASS in 15 minutes, on a layout identical to run 19's. The fall of the static drop from release 2.1
to 3.0 is traced in run 21 and the specification, section 14.5: it came from the placement draw and the pin
placement at the event port, not from the grid.

Release 4.0 is not made, and `serow_rue_lr` is not signed off. A fresh clone of `53bf8d9` (run 24), beside the
locked limits with an empty build folder and HOME, built both levels by `make signoff`: `serow_rue` passed in full
(SIGNOFF PASS with 30 checks and every design check, on a layout identical to release 3.0), and `serow_rue_lr` gave
SIGNOFF PASS with 30 checks, `record` among them, before the run was stopped in its design checks. On the identical
layout of the development build (run 23) two of those checks failed: `check-deep-counts`, whose rule for the gated
kept count changed after `53bf8d9`, and `check-timed-power`, on four unexplained setup notices at the fast corner.
The release runs (`--release`) of both levels were not made.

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

The table gives each target against its measured value for `serow_rue` in release 3.0 and for `serow_rue_lr`. The
figures of `serow_rue` come from run 19 at commit `0ae188e`, made again by run 22 from a fresh clone, and those of
`serow_rue_lr` from run 23 on the development build of commit `53bf8d9`, unless the last column names another source.
The IR limits are those of the specification, 2% per rail and 1.5% at every clock-tree cell at 1.25 times the
peak-load power, which the sign-off command checks as 1.6% and 1.2% at that power.

| Target | Limit | `serow_rue`, release 3.0 | `serow_rue_lr` | Source |
|---|---|---|---|---|
| Core clock | 150 MHz (`serow_rue`), 133.3 MHz (`serow_rue_lr`) | 6.666 ns, 1 ps inside 150 MHz | 7.5 ns | constraints |
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.175 ns | +0.583 ns | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.111 ns | +0.125 ns | command |
| Setup slack, shift at 20 MHz | >= 0 | +23.267 ns | +23.264 ns | command |
| SRAM clock lead at the slow corner | 0.7 ns or more (`serow_rue_lr`) | 0.47 to 0.55 ns | 0.88 to 0.97 ns (run 20, layout 4) | flow |
| Peak-load power (workload window) | sets the IR check | 33.10 mW (1.17 mW a macro added) | 34.29 mW (1.37 mW a macro added) | command |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 3.28 mV (0.27%), VDD 3.06 mV | VSS 3.32 mV (0.28%), VDD 3.04 mV | command |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | VDD 3.06 mV, VSS 3.28 mV (0.27%) of 2,371 cells | VDD 2.43 mV, VSS 2.76 mV (0.23%) of 2,521 cells | check-clock-ir |
| Static drop at the timed peak load, typical corner | <= 1.6% | VDD 3.16 mV, VSS 3.41 mV (0.28%) at 35.33 mW | VDD 3.15 mV, VSS 3.46 mV (0.29%) at 36.67 mW, 108% of the load without delays | check-timed-ir |
| Windows against the peak load, priced alike | <= 100% (95% for the frame scans) | low_counts 92%, scans 70% and 70%, clear 74%, BIST 70% | low_counts 93%, scans 68% and 68%, clear 77% | check-modes-power |
| Drop at the clear and the BIST, two SRAMs busy | <= 1.6% | VSS 3.06 mV in the clear | VDD 2.25 mV in the clear, below the peak | check-window-ir |
| Every count bit toggling in the peak-load window | every bit of every count | every bit, RTL and netlist | every bit of the macro pins and read data, RTL and netlist; the kept count, gated at 2,048 bins, stays still | check-deep-counts |
| Timed runs of the final netlist, workload and random, three corners | bench passes, every notice explained | pass | pass but random at the fast corner: 4 setup notices at `u_core.u_ring_node.ring_out_first` not explained (open) | check-timed-power |
| Stuck-at fault coverage of the final netlist | test coverage near 94.5% | test coverage 94.78%, 5,669 patterns | test coverage 95.17%, 82.61% in capture, 6,583 patterns | make fault-coverage |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000 and 520 | 1,000 and 520 | runs workload, saturate |
| Cells | ceiling 64,000 (`serow_rue`), 80,000 (`serow_rue_lr`) | 38,309 | 40,626 | command |
| Die area | 3,660,000 to 3,735,000 um2 (`serow_rue`) | 3,697,813 um2 | 5,070,515 um2, ratio 1.59 | command |
| Utilization at placement after scan insertion | 54% | 55.6% | 55.1% | check-floorplan |
| Global-route overflow, reduced capacity, eight placement draws | at most 3 tracks each | eight draws 0 to 26, two within 3 (open) | eight draws 0 to 3 | make grt-seeds |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | 875 in 115 groups, 1.74% | 1,044, 2.00% (run 20) | check-spares |
| Coverage, lines and branches | >= 90% | 99.5% and 98.8% | 99.5% and 98.9% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 85% | 90% and 95% | command |
| Scan shift through all eight chains | every bit | 2,052 bits, 8 chains of 916 or 917 | 2,051 bits, 8 chains of 946 or 947 | check-scan |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | command |
| Sign-off command, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks (runs 19 and 22) | SIGNOFF PASS, 29 checks and the record written (run 23) | command |
| `make signoff` from a fresh clone | status 0 | status 0 in 65 minutes at `0ae188e` (run 22); its part passed at `53bf8d9` (run 24) | SIGNOFF PASS, 30 checks; stopped in the design checks, two of which fail on that commit (run 24) | run |
| Hand-off views read back | within 5 ps | read back (release 3.0) | one output arc of the slow view 5.3 ps off (open) | check-handoff |

Run 19 gives the other figures of release 3.0: the clock-gate margins, the timed peak load and its drop, the frame
scans, the clear and the BIST, the deep counts and the stuck-at fault coverage.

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

Closed for `serow_rue` (release 3.0, signed off again in one piece by run 22): the full-size RTL and its testbench,
coverage and mutants in CI, the layout to GDS with scan, clock tree, routing and ECO stage, timing in both modes at
both corners at 150 MHz, static IR drop at a peak load that toggles every count bit and at every other window, the
glitch share of the peak load and frame scans from timed runs of the final netlist at three corners and the drop at
the timed peak load, DRC and LVS, the design checks that the command does not make, clock gating of the frame-scan
and bank datapaths, stuck-at fault coverage, the hand-off views with their read-back, spare cells behind gated
clocks with their trial, local tie cells, and the metal-only ECO method.

Closed for `serow_rue_lr` on the development build of `53bf8d9` (run 23): the RTL, testbench and model at 2,048
bins, coverage and mutants, the outline from the column stack and its channel table, eight placement draws within
the overflow target, timing in both modes at both corners at 133.3 MHz, the sign-off command's whole run (SIGNOFF
PASS), static IR drop at the peak load, the clock-tree cells, the clear and the BIST and at the timed peak load, the
mode windows, scan, the four-state reset check, both gate proofs at 2,048 bins and stuck-at fault coverage.

Open, each on its own row of `tb/pending`:

- `grt_overflow_draw` (`serow_rue`): the flow's own placement of release 3.0 ends global routing with 8 tracks over
  the reduced capacity, and eight draws give 0 to 26, two of them within the 3-track target and none beyond the
  real tracks. Three attempts missed it (run 19).
- `forward_and_bist_gates` (`serow_rue`): the two extra clock gates stay out of `serow_rue`, whose draws miss the
  overflow target without them. `serow_rue_lr` carries both.
- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again during this release on
  the build of release 3.0, with the same refusal. `make check-window-ir` stands in.
- `release_equivalence_case`: one bad case of `make equivalence-release-cases`, an inverter before a drop counter,
  ends undecided after nine minutes, so the case run fails. The other case is refuted in 32 s.
- `lr_mutant_draw`: the second mutant draw (`--seed 2`) of `serow_rue_lr` catches 24 of 30, against 26. The
  default draw that the command runs passes.
- `lr_timed_notices`: the timed run `random` of `serow_rue_lr` at the fast corner gives 4 setup notices at
  `u_core.u_ring_node.ring_out_first` that `make check-timed-power` does not explain, so that check fails there.
- `lr_spare_trial_cases`: `make DESIGN=serow_rue_lr spare-trial` maps both lanes onto the spares, but its bad cases
  name cells of `serow_rue`'s netlist and do not run on the long-range level.
- `redundant_faults`, `timing_simulation`, `eco_gate_opening`: unchanged from release 3.0.

Closed in this release and off the list: `bench_period` (the testbench plans with the period the simulator runs,
and all runs pass at 6.667 ns) and `saturation_corners` (the run `bin_counts` saturates the last bin of a period-0
histogram at both sizes).

Weaknesses found on the way, not on that list:

- `serow_rue`: hold delay cells stand on the read-modify-write loop, 1.40 ns on its worst path, since the SRAM clock
  leads the bank's registers by little at the fast corner. The clock pin of `spare_114_sdfrbpq_1_0` sees 149.88 ps
  at typical in shift mode against 150 ps. At 150 MHz the timed peak load, 35.33 mW priced alike, lies 7% above the
  command's 33.10 mW; `make check-timed-ir` solves it at 0.28%.
- `serow_rue` keeps three latent faults of the flow that `serow_rue_lr` fixes behind level settings, since fixing
  them would change the released layout: the SRAM branch is aimed before the clock buffers are sized, a tie of pins
  under a channel mouth can be aimed at the far end, and the spare cover can miss the strip above the top macros.
- `serow_rue_lr`: draw 2 of the eight placement draws ends exactly at the 3-track limit, and the fix keeps the tree's
  spaced routing rule on the roots alone, which no check holds to its spacing. The SRAM clock lead moved from 0.50 to
  0.97 ns over the first four layouts, since the branch's delay cells come in coarse steps. The spares stand at the
  2.00% edge. The BIST enables from the spine into the east column are the worst setup paths, which the lead costs.
- `serow_rue_lr`: the kept count's gate takes it out of the peak-load window, and whether a stimulus with same-word
  cycles, which load it, draws more than the window was not measured.
- The static drop depends on the pin placer and on the placement draw at the event port (3.28 to 3.50 mV across the
  draws of release 3.0, 4.78 mV with release 2.1's packed pins), and nothing spreads the `ev_*` pins (run 21).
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
skew, port budgets, resets, ring chaining and the block's share of the die's IR budget. The IR record and its hot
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
clone of `164decf` with an empty HOME in 839 s for both levels, while other runs shared the machine.

Every target builds serow_rue unless `DESIGN` names the long-range level: `make DESIGN=serow_rue_lr layout` builds
`serow_rue_lr` into `build/serow_rue_lr` with its own constraints, level settings (`flow/levels/`), design file and
sign-off configuration.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, a few minutes
    make signoff          # both levels: the command's whole run and the frame scan windows, then the design checks
    make equivalence-release  # serow_rue's synthesized netlist against the RTL of release 3.0
    make check-timed-power  # one of make signoff's checks: timed runs of the final netlist and glitch shares
    make check-timed-ir   # one of make signoff's checks: the drop of both rails at the timed peak load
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
