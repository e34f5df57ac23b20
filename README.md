# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2 at
150 MHz (release 3.0), with 38,309 cells and twelve 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist), and spare
cells in its base layers.

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of release 3.0 (2,687.52 x 1,375.92 um, run 19): two columns of six SRAMs facing
their channels, the filter lanes, peak pickers and pairing unit in the spine, events entering on the west edge and
results leaving on the east edge. It is `make layout`'s picture, made small by `scripts/layout_picture.py`.

## Release 3.0

Release 3.0 is commit `0ae188e` (run 19, `runs/19_release_3_0.rst`), the 150 MHz speed grade for a TDC reference
of 450 MHz divided by three, on the outline, pin table, taps, layers and macros of release 2.1. Every other target of
the specification stands as before, with the external delays in ns, at most 21 cycles of latency and the same
throughput.

- The core clock is constrained at 6.666 ns, 1 ps inside 6.667 ns. The sign-off command runs the locked testbench at
  design.json's period in a simulator that keeps picoseconds and rounds the bench's half periods up, so at 6.667 ns
  the bench plans its ring writes with a clock 1 ps a cycle slower than the one it runs, and its `ready_race` run
  failed its own plan. At 6.666 ns all sixteen runs pass (`tb/pending`, `bench_period`).
- The release 2.1 RTL closed at 6.667 ns after synthesis at the new period, +0.231 ns routed. Its worst path was the
  read-modify-write loop, which carried the hold delay of the SRAM's byte mask on `write_bin`. Each bank now loads a
  one-hot byte mask and a copy of the data enable with the write stage, which `make prove-bank-gating` proves equal
  to the write stage, and which had the plan's review (`doc/design_review.rst`, rows T1 to T3). `make path-classes`
  gives the worst path of each class placed and routed (specification, sections 12.4 and 12.6).
- Every constant pin has a tie cell of its own neighbourhood, at most eight pins within 50 um, with no buffer on a
  constant net (specification, section 18). The single tie cell of release 2.1 held 6,278 reset pins through 1,472
  buffers and inverters.
- The clock-tree stage sizes up each clock buffer whose sinks see more than the tree's slew. A spare flip-flop beyond
  an east macro had 155 ps at typical in shift mode on the first release layout, against 150 ps.
- The sign-off configuration adds 1.17 mW to each SRAM, derived at 150 MHz from the kit's Liberty energies, which
  charge the data and mask pins at each transition as well as the clock edge (specification, section 15.2).
- The timed netlist's lag of one to five cycles comes from the bench reading `ev_ready` a nanosecond after the edge,
  and `make check-timed-ir` solves the IR drop at the timed peak load (specification, section 15.5).
- `make grt-seeds` judges eight placement draws at global route. The target of 3 tracks is still missed (see Status).

Three fresh clones, each in an empty folder beside the locked limits with an empty build folder and an empty HOME,
were built by `make python-env` and `make signoff` (run 19). In the clone of `4fe172b` the sign-off command gave
SIGNOFF PASS with 30 checks, and `make check-xprop` then failed, because its own reset sequence left the two
resets overlapping for one ring edge, against the power-up sequence of the integration notes. In the clone of
`b4fdae1`, with that check fixed, the command again gave SIGNOFF PASS with 30 checks, `lock` and `record` among
them, and every design check passed until `make check-timed-power`, whose SRAM count ran over 35 minutes on a timed
dump of 10.7 million time steps; the run was stopped after 74 minutes. Commit `0ae188e` makes that count copy only
what changed, with the same figures. In the same clone, checked out at `0ae188e` on the same build, `make checks` passed every design check with status 0 in 37 minutes, and the release run (`signoff run signoff/serow_rue.toml --release`, with its own `--out`) gave SIGNOFF PASS with 30 checks in 13 minutes, with nothing pending.
So `make signoff` did not end with status 0 in one piece at the released commit; its parts passed on one build.
The three clones built the same GDS, final netlist and DEF as the development build (`scripts/release_hashes.py`).
CI's script passed on a clean clone of `4fe172b` (`make ci` 544 s).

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

## Targets and results

The table gives each target against its measured value in releases 2.1 and 3.0. Every figure of release 3.0 comes
from run 19 at commit `0ae188e`, on the layout that the fresh clone of `b4fdae1` built, and of release 2.1 from run 18 at commit `f1d9988`, unless the last column names
another source. The IR limits are those of the specification, 2% per rail and 1.5% at every clock-tree cell at 1.25
times the peak-load power, which the sign-off command checks as 1.6% and 1.2% at that power. The peak load of
release 3.0 is larger for three reasons: the clock is 12.5% faster, the SRAMs are charged 1.17 mW a macro in place
of 0.80 mW, and the bank has 60 more flip-flops.

| Target | Limit | Release 2.1 (run 18) | Release 3.0 (run 19) | Source |
|---|---|---|---|---|
| Core clock | 133.3 MHz (2.1), 150 MHz (3.0) | 7.5 ns | 6.666 ns, 1 ps inside 150 MHz | constraints |
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.592 ns | +0.175 ns (`rd_data[32]` to the SRAM's `A_DIN[58]` in bank 9) | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.111 ns | +0.111 ns (fast, shift); func +0.122 ns | command |
| Setup slack, shift at 20 MHz | >= 0 | +23.409 ns | +23.267 ns | command |
| Worst clock-gate enable, setup at slow and hold at fast | >= 0 | not run again (release 2.0: +1.082, +0.276 ns) | +0.700 ns and +0.296 ns of 142 gates | make gate-margins |
| Peak-load power (workload window) | sets the IR check | 26.28 mW (SRAMs 16.05 mW, 0.80 mW a macro added) | 33.10 mW (SRAMs 21.27 mW, 1.17 mW a macro added) | command |
| Peak load with glitches, typical corner, priced alike | below the command's figure | 25.58 mW against 24.95 mW without delays | 35.33 mW against 32.75 mW without delays, glitches 7.2% of the cells (0.88 mW in the bank datapath) and 1.68 mW at the SRAM pins; not met, 107% of the command's 33.10 mW | check-timed-power |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 4.78 mV (0.40%), VDD 4.37 mV | VSS 3.28 mV (0.27%), VDD 3.06 mV, both at clock-tree buffers | command |
| Static IR drop at the timed peak load | <= 1.6% | 4.34 mV on VDD, by hand | VDD 3.16 mV, VSS 3.41 mV (0.28%) at 35.33 mW | check-timed-ir |
| Static IR drop, worst rail, over the frame scans, workload and noise | <= 1.6% | 2.27 and 2.28 mV at 22.94 and 23.13 mW | 2.96 mV (VSS) in both, at 29.18 and 29.21 mW | command, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 1.88 mV, VSS 2.04 mV | VDD 2.70 mV, VSS 3.06 mV (0.26%), both in the clear | check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | VDD 1.96 mV, VSS 2.22 mV of 2,374 cells | VDD 3.06 mV, VSS 3.28 mV (0.27%) of 2,371 cells | check-clock-ir |
| Frame scan, noise scan, clear, BIST, random and saturate power against the peak load | <= 100% (95% for the scans) | 81%, 81%, 85%, 81%, 54%, 72% | 70%, 70%, 74%, 70%, 52%, 67% (peak priced alike 32.75 mW); low_counts 92% | check-modes-power |
| Frame scans with the routed delays, typical corner | <= 95% of the peak load | 81% and 82% | 22.99 and 23.17 mW, 70% and 71% of the peak load without delays | check-timed-power |
| Every count bit toggling in the peak-load window | every bit of every count | bits 9 to 15 at 1.00 a pin an event | bits 9 to 15 at 1.00 a pin an event on the netlist (0.99 on forward_count), all twelve arrays compared | check-deep-counts |
| Timed runs of the final netlist, workload and random | bench passes, every notice explained | slow and fast pass | all pass at typical, slow and fast; notices workload 31, 52, 23 and random 130, 210, 86, each at the power-up reset or the synchronizer of `u_cfg_sync.status_ack` | check-timed-power |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000 and 520 | 1,000 and 520 | runs workload, saturate |
| Cells | about 32,000, ceiling 64,000 | 37,757 | 38,309 (36,726 without buffers and ties) | command |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | 875 in 115 groups, 1.76% | 875 in 115 groups and 13 clock gates, 1.74% of 50,314 standard cells; farthest spine cell 107.5 um | check-spares |
| Tie cells | local, no buffer on a constant net | one cell, 6,278 pins through 1,472 buffers and inverters | 1,343 tie cells, at most 8 pins within 50 um (122 um under a channel mouth), no buffer | check-floorplan |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 3,697,813 um2 | command |
| Utilization at placement after scan insertion | 54% | 55.6% | 55.6% | check-floorplan |
| Global-route overflow, reduced capacity, eight placement draws | at most 3 tracks each | 2 tracks (first route, one draw) | own draw 5 and 8 tracks (first route, end); eight draws 0 to 26, two within 3; none over the real tracks | make grt-seeds |
| Coverage, lines and branches | >= 90% | 99.5% and 98.9% | 99.5% and 98.8% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 85% | 90% and 85% (27 of 30, 17 of 20; every survivor in the verification report, Table 9) | command |
| Scan shift through all eight chains | every bit | 2,048 bits, 8 chains of 909 | 2,052 bits, 8 chains of 916 or 917 | check-scan |
| Stuck-at fault coverage of the final netlist | test coverage within half a point of 94.50% | not run again | 82.50% in capture, test coverage 94.78%, 5,669 patterns | make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | command |
| `make signoff` from a fresh clone | status 0, SIGNOFF PASS | status 0 in 108 minutes, 30 checks | not in one piece: the clone of b4fdae1 gave SIGNOFF PASS with 30 checks and passed every design check up to the timed simulation, stopped there; the checks of 0ae188e on its build: see above | run |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, in 13 minutes, at `0ae188e` on the build of `b4fdae1` | run |

## Grades

Release 3.0 is signed off at 150 MHz. Its layout also serves 133.3 MHz, since no path of either mode uses a half
cycle. These checks of release 3.0 cover the slower grade as well: setup at the slow corner and the port budgets,
which only gain time at a longer period with the same external delays in ns; hold at both corners, which does not
depend on the period; the one-period bounds of the crossings and asynchronous inputs (6.666 ns against 7.5 ns);
static IR drop, since at the same activity a cycle the slower clock draws less; and everything that does not depend
on the clock (equivalence, structure, DRC, LVS, scan, stuck-at faults, four-state reset). The locked testbench
passes all sixteen runs on the RTL of release 3.0 at 7.5 ns as well (commit `a8f955e`, run 19), but these checks
were not run at 133.3 MHz on this release: the testbench on the netlists, coverage and mutants, the frame-scan,
clear and BIST windows priced at that clock, and the timed simulation, whose delays against the bench's sample
points change with the period. Release 2.1 remains the signed-off build for 133.3 MHz.

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners at 150 MHz, static IR drop at a peak load that toggles
every count bit and at every other window, the glitch share of the peak load and frame scans from timed runs of the
final netlist at three corners and the drop at the timed peak load, DRC and LVS, the design checks that the command
does not make, clock gating of the frame-scan and bank datapaths, stuck-at fault coverage, the hand-off views with
their read-back, spare cells behind gated clocks with their trial, local tie cells, and the metal-only ECO method.

Open, each on its own row of `tb/pending`:

- `grt_overflow_draw`: the flow's own placement of release 3.0 ends global routing with 8 tracks over the reduced
  capacity (5 at the first route), and eight draws with 0 to 26, two of them within the 3-track target and none
  beyond the real tracks. A hard blockage before the mouths, routability-driven placement and hold repair left to
  the routed layout each missed it, and local tie cells narrowed the spread from 1 to 35 tracks (run 19).
- `forward_and_bist_gates`: the gates on the kept count and on the BIST controller's state were proved but left
  out, since the draws miss the overflow target without them. They would save about 0.45 mW at 150 MHz.
- `bench_period`: the locked testbench cannot run 6.667 ns exactly, so the block is signed off at 6.666 ns.
- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again on the build of this
  release with one instance named, the power check stopped with 'must be a macro of the layout' (run 19). `make
  check-window-ir` stands in.
- `saturation_corners`: no run saturates a count in the last bin of a period-0 histogram (verification report,
  section 1.3).
- `redundant_faults`: 21 stuck-at faults on the enables of the ingress drop counters, skid buffer and BIST fail
  register are redundant, and the spares' faults are untestable until an ECO connects them.
- `timing_simulation`: no transition-delay fault coverage was run, and the clear, the BIST and the busiest random
  and saturated windows were not simulated with the routed delays.
- `eco_gate_opening`: an ECO opens a spare flip-flop's gate onto an existing tie-high net only. The method ran on
  this layout as the spare trial, not as a signed-off ECO.

Weaknesses found on the way, not on that list:

- Hold delay cells stand on the read-modify-write loop, 1.40 ns on its worst path, because the SRAM clock leads the
  bank's write-stage registers by little at the fast corner (design review, row T1). Two other SRAM branches gave
  less setup slack, and the loop keeps +0.175 ns.
- The clock pin of `spare_114_sdfrbpq_1_0`, across an east macro from its leaf buffer, sees 149.88 ps at typical in
  shift mode against the command's 150 ps.
- An ECO that opens a spare gate moves its enable to the nearest tie-high net with room, which the spare trial found
  55 um away, beyond the 50 um that the tie rule holds the placed layout to.
- The case `k1` of the specification's Table 26 probably draws about 4% more than the locked `workload` on the
  Liberty's pricing, an estimate from release 2.1's figures, since its stimulus was not kept.
- Slack moves by up to 0.3 ns between layouts of one netlist, so no setting was tuned on one layout's figure.
- At 150 MHz the peak load with the routed delays, 35.33 mW priced alike, lies 7% above the command's 33.10 mW,
  since the bank datapath's glitches reach the SRAMs' data and mask pins. The command's IR check is therefore not the
  worst load; `make check-timed-ir` solves it at 0.28%.
- At the start of the netlist's power windows, registers that the skipped build-up never loaded are unknown, and
  their changes to and from unknown were not traced into the power figures.

## Hand-off views

After `make signoff`, `make handoff` writes the views of the routed block into `build/serow_rue/handoff/` and `make
check-handoff` reads them back against it. None of them is committed. `make eco-handoff` and `make eco-check-handoff`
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

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about five minutes
    make signoff          # the command's whole run and the frame scan windows, then the design checks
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
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` took 108 minutes
on eight threads in run 18. In run 19 the layout took under two minutes, the sign-off command about 30 minutes, and
`make checks` 37 minutes once the SRAM count of the timed windows was fixed. Two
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
| `model/`, `tb/` | Reference model (the locked copy), self-checking testbench and the open items (`tb/pending`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, and the settings of each level in `flow/levels/` |
| `eco/` | Metal-only ECO: patch extraction, spare assignment, the script on the routed layout, its sign-off configuration and the spare trial |
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`runs/signoff.csv` is written by the sign-off command's `--record`.
