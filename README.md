# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2 at
133.3 MHz, with 37,757 cells and twelve 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist), and 875 spare cells in 115
groups in its base layers.

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of releases 2.0 and 2.1, which share one layout (2,687.52 x 1,375.92 um, run
15): two columns of six SRAMs facing their channels, the filter lanes, peak pickers and pairing unit in the spine,
events entering on the west edge and results leaving on the east edge. It is `make layout`'s picture, made small
by `scripts/layout_picture.py`.

## Release 2.1

Release 2.1 is commit `f1d9988` (run 18, `runs/18_release_2_1.rst`). It keeps the netlist and layout of release
2.0 and changes the testbench's peak-load run, whose window the sign-off command prices for power and IR drop.

- The `workload` run builds word A of every bank up to 65,535 in all four slots, 3,145,680 events at one a cycle,
  then runs its window of one event a cycle over all twelve banks, with the bank order, words, slots and counts
  chosen so that every bit of every count toggles on the SRAMs' read and write data (specification, section 15.2).
  It ends with a read-back of all twelve arrays against the model. The command prices the window at 26.28 mW,
  against 23.47 mW for the stimulus of release 2.0 on the same layout. That stimulus stays in the testbench as the
  run `low_counts`, at 93% of the new peak load priced alike.
- Simulated with the routed delays at the typical corner, the peak load gains 6.0% in its cells from glitches,
  0.63 mW, to 25.58 mW against 24.95 mW without delays, priced alike. The command's 26.28 mW stays above it, and so
  does its IR check (specification, section 15.5). The `workload` and `random` runs pass the testbench with the
  delays of the slow and fast corners, and every timing-check notice comes from the power-up reset or a
  synchronizer's first flip-flop (`make check-timed-power`).
- The ECO's assignment step splits a net at its fanout limit through a nearby spare buffer, and the spare trial
  runs to its end on this layout (run 17, specification section 17.4).

A clone of `f1d9988` into an empty folder beside the locked limits, with an empty build folder and an empty HOME,
was built by `make python-env` and then by `make signoff`, which ran the sign-off command with its power and IR
checks over the two frame scans beside it, then every design check, and ended with make's status 0 after
108 minutes. The command gave SIGNOFF PASS with 30 checks, `lock` and `record` among them, and every
design check of `make checks` passed, `make check-timed-power` included. The release run (`signoff run
signoff/serow_rue.toml --release`, with its own `--out`) on the same build gave SIGNOFF PASS with 30 checks in
21 minutes, with nothing pending. A clone of `16953de` built beside it gave the same GDS, final
netlist, DEF and parasitics, compared by `scripts/release_hashes.py`, which leaves out the GDS structure dates and
the SPEF date. Later commits change documents, that script and a printed summary line of `make
check-timed-power` only (run 18).

## Earlier releases

Each release stays buildable from its commit, and its run record gives its figures.

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | `21e71b3` | 08 | First release: RTL, layout, scan, both modes signed off |
| 1.1 | `7dd843b` | 09 | Clock gates of the frame-scan datapath, frame scans below the peak load |
| 1.2 | `67a4959` | 10 | Spare cells in the base layers |
| 1.3 | `b46e6c3` | 11 | Result bit 41 as a metal-only ECO on the spares of release 1.2 |
| 2.0 | `16953de` | 15 | Bit 41 in the RTL, bank datapath gates, gated spares, a denser spine cover |

Release 2.0 is the revision of the slice for new base layers, with the outline, pin table, limits and function of
release 1.3. Result bit 41, `saturated`, is part of the RTL. The bank datapath registers (queue entries,
read-modify-write stage and kept count) are clocked by 36 gates on their own load conditions, proved against the
ungated bank by `make prove-bank-gating` (specification, section 8.1). The 58 spare flip-flops sit behind 13 clock
gates near the clock root, whose enables take the scan enable and whose test enables are tied low, and an ECO opens
a gate by moving its test enable to a tie-high net. A spare group stands within about 100 um of every spine cell
(specification, section 17). The clock tree builder takes buf_2 to buf_8 with a buf_4 root buffer. `eco/` keeps the
metal-only ECO method for the next change, against the layout of this release, and release 1.3 is built from its
own commit (integration notes, section 11).

## Targets and results

The table gives each target against its measured value in releases 1.3, 2.0 and 2.1. Every figure of release 2.1
comes from run 18 at commit `f1d9988`, of release 2.0 from run 15 at commit `16953de` and of release 1.3 from run 11
at commit `b46e6c3`, unless the last column names another source. Release 2.0 and 2.1 share one netlist and
layout, so figures that do not depend on the testbench are the same in both. The IR limits are those of the
specification, 2% per rail and 1.5% at every clock-tree cell at 1.25 times the peak-load power, which the sign-off
command checks as 1.6% and 1.2% at that power.

| Target | Limit | Release 1.3 (run 11) | Release 2.0 (run 15) | Release 2.1 (run 18) | Source |
|---|---|---|---|---|---|
| Peak-load power (workload window) | sets the IR check; release 2.0: at most 23.5 mW at its stimulus | 25.80 mW | 23.47 mW | 26.28 mW at the new stimulus (SRAMs 16.05 mW); 23.47 mW at release 2.0's | command |
| Peak load with glitches, typical corner, priced alike | below the command's figure | not run | 23.59 mW against 23.24 mW without delays (run 16) | 25.58 mW against 24.95 mW without delays, glitches 6.0% of the cells, 0.61 mW in the bank datapath | check-timed-power |
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.514 ns | +0.592 ns (`rd_data[49]` to the SRAM's `A_DIN[50]` in bank 9) | +0.592 ns, same path | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.108 ns (fast) | +0.111 ns (fast, shift) | +0.111 ns (fast, shift) | command |
| Setup slack, shift at 20 MHz | >= 0 | +22.806 ns | +23.409 ns | +23.409 ns | command |
| Worst clock-gate enable, setup at slow and hold at fast | >= 0 | not listed | +1.082 ns and +0.276 ns | not run again, layout and constraints of release 2.0 | make gate-margins |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 3.42 mV, VDD 3.28 mV | VSS 4.05 mV (0.34%), VDD 3.54 mV (0.30%) | VSS 4.78 mV (0.40%), VDD 4.37 mV (0.36%), both at `input10025` on the west edge | command |
| Static IR drop, worst rail, over the frame scans, workload and noise | <= 1.6% | not run | 2.27 and 2.28 mV at 22.94 and 23.13 mW | 2.27 and 2.28 mV at 22.94 and 23.13 mW | command, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | not run | VDD 1.88 mV (0.16%), VSS 2.04 mV (0.17%) | VDD 1.88 mV (0.16%) in the BIST, VSS 2.04 mV (0.17%) at a clock-tree cell in the clear | check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | 2.28 mV of 2,174 cells | 1.95 mV (0.16%) of 2,374 cells | VDD 1.96 mV, VSS 2.22 mV (0.18%) of 2,374 cells | check-clock-ir |
| Frame scan, noise scan, clear, BIST, random and saturate power against the peak load | <= 100% (95% for the scans) | not run | 87%, 87%, 91%, 87%, 58%, 77% (peak priced alike 23.24 mW) | 81%, 81%, 85%, 81%, 54%, 72% (peak priced alike 24.95 mW); release 2.0's stimulus 93% | check-modes-power |
| Frame scans with the routed delays, typical corner | <= 95% of the peak load | not run | 20.27 and 20.45 mW | 20.28 and 20.45 mW, 81% and 82% of the peak load without delays | check-timed-power |
| Every count bit toggling in the peak-load window | every bit of every count on the SRAM data, read data and increment | not measured | bits 9 to 15 still; 103% of the peak load in a check of its own | bits 9 to 15 at 1.00 a pin an event on the netlist, all twelve arrays compared | check-deep-counts |
| Timed runs of the final netlist at slow and fast, workload and random | bench passes, every notice explained | not run | fast passes, slow fails (run 16) | both pass; slow 105 notices a run, all under the power-up reset; fast 0 and 3, at a synchronizer | check-timed-power |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000 and 520 | 1,000 and 520 | 1,000 and 520 | runs workload, saturate |
| Cells | about 32,000, ceiling 64,000 | 37,806 | 37,757 | 37,757 | command |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | 772 in 103 groups, 1.6%; farthest cell 150.7 um | 875 in 115 groups and 13 clock gates, 1.76%; farthest spine cell 107.9 um | as release 2.0 | make check-spares |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 3,697,813 um2 | 3,697,813 um2 | command |
| Utilization at placement after scan insertion | 54% | 55.4% | 55.6% | 55.6% | check-floorplan |
| Global-route overflow, reduced capacity | no worse than 3 tracks | 3 tracks | 2 tracks, none over the real tracks | 2 tracks, none over the real tracks | flow, global route |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 99.5% and 98.9% | 99.5% and 98.9% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 85% | 90% and 85% | 90% and 85% | command |
| Scan shift through all eight chains | every bit | 2,051 bits, 8 chains of 907 or 908 | 2,048 bits, 8 chains of 909 | 2,048 bits, 8 chains of 909 | check-scan |
| Stuck-at fault coverage of the final netlist | test coverage within half a point of 94.71% | 82.88% in capture, test coverage 94.71% | 82.08% in capture, test coverage 94.50%, 5,694 patterns | not run again, netlist identical to release 2.0's | make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | command |
| `make signoff` from a fresh clone | status 0, SIGNOFF PASS | status 0, SIGNOFF PASS, 30 checks on the layout and 31 on the ECO | status 0 in 89 minutes, SIGNOFF PASS, 30 checks | status 0 in 108 minutes, SIGNOFF PASS, 30 checks | run |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 31 checks on the ECO and 30 on the layout | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | run |

Release 2.1 draws 2.81 mW more than release 2.0 in the command's figure on the same layout. Priced alike, the new
stimulus adds 0.68 mW in the registers and 1.05 mW in the logic, and the command's SRAM figure rises by 0.90 mW,
because its timer charges the toggles of the macros' data pins (specification, section 15.2). Against release 1.3,
release 2.0 saved 2.33 mW at the old stimulus: 1.59 mW in the bank datapath flops for 0.11 mW in their gates,
0.27 mW in the spare flip-flops and 0.65 mW in the clock tree (run 15, Table 3).

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners, static IR drop at a peak load that toggles every count
bit and at every other window, the glitch share of the peak load and frame scans from timed runs of the final
netlist, DRC and LVS, the design checks that the command does not make, clock gating of the frame-scan and bank
datapaths, stuck-at fault coverage, the hand-off views with their read-back, spare cells behind gated clocks, the
saturated bit in the RTL, and the metal-only ECO method with a net split through a spare buffer.

Open, each on its own row of `tb/pending`:

- `grt_overflow_draw`: global routing ends with 2 tracks over the reduced capacity, none over the real tracks, but
  the figure follows the placement draw. The gated netlist gave 1 to 124 tracks over eight placement seeds (run 12),
  and every layout with two more gates in it 8 to 60 tracks, always beside the inner corners of the macros (run 15).
- `forward_and_bist_gates`: the gates on the kept count and on the BIST controller's state were proved but left
  out, since every layout with them overflowed. They would save about 0.35 mW.
- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again on the build of this
  release with one instance named, the power check stopped with 'must be a macro of the layout' (run 18). `make
  check-window-ir` stands in.
- `saturation_corners`: no run saturates a count in the last bin of a period-0 histogram (verification report,
  section 1.3).
- `redundant_faults`: 21 stuck-at faults on the enables of the ingress drop counters, skid buffer and BIST fail
  register are redundant, and the spares' faults are untestable until an ECO connects them.
- `timing_simulation`: no transition-delay fault coverage was run, and the clear, the BIST and the busiest random
  and saturated windows were not simulated with the routed delays.
- `eco_gate_opening`: an ECO opens a spare flip-flop's gate onto an existing tie-high net only. The method ran on
  this layout as the spare trial, with a net split through a spare buffer, and as a dry run of its layout step (run
  17), not as a signed-off ECO.

Weaknesses found on the way, not on that list: the command's SRAM figure lies about 1 mW above the counted accesses
at the new window, since its 0.80 mW a macro was sized at release 2.0's; the timed netlist runs one to five cycles
behind the RTL, not traced; the IR solve at the timed peak load was run once by hand; and one tie cell holds 6,278
reset pins through a tree of 1,354 buffers and inverters (specification, section 15.5).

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

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow through global
placement with its own constraint, macro and supply checks, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed layout, and the floorplan and scan check on the layout with spares.
CI's script took 568 s on a clean clone of `00fe701` with an empty HOME, `make ci` 547 s of it, while a
check of the timed simulation shared the machine.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about five minutes
    make signoff          # the command's whole run and the frame scan windows, then the design checks
    make check-timed-power  # one of make signoff's checks: timed runs of the final netlist and glitch shares
    make handoff          # after make signoff: the views above
    make check-handoff    # the views read back against the routed block
    make fault-coverage   # after make layout: stuck-at coverage and patterns of the final netlist, about 25 minutes
    make gating-table     # after make signoff: register groups clocked in cycles without a change of data
    make gate-margins     # after make signoff: setup and hold slack into every clock gate's enable
    make congestion-nets  # after make layout: the nets on every overflowing edge of the first global route
    make spare-trial      # the compares of release 1.3 mapped onto the spares of the layout, nothing applied
    make eco-functional ECO_PATCHES="rtl.patch bench.patch"   # a metal-only ECO on the routed layout, in build/eco
    make eco-signoff      # the command's whole run on the ECO'd layout, then its design checks

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere. Every
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` took 108 minutes
on eight threads (run 18), with a second layout build and the release run sharing the machine for part of it. Two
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
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts |
| `eco/` | Metal-only ECO: patch extraction, spare assignment, the script on the routed layout, its sign-off configuration and the spare trial |
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`runs/signoff.csv` is written by the sign-off command's `--record`.
