# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2 at
133.3 MHz, with 37,757 cells and twelve 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist), and 875 spare cells in 115
groups in its base layers.

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of release 2.0 (2,687.52 x 1,375.92 um, run 15): two columns of six SRAMs facing
their channels, the filter lanes, peak pickers and pairing unit in the spine, events entering on the west edge and
results leaving on the east edge. It is `make layout`'s picture, made small by `scripts/layout_picture.py`.

## Release 2.0

Release 2.0 is commit `16953de` (run 15, `runs/15_release_2_0.rst`), the revision of the slice for new base layers.
It keeps the outline, the pin table, the limits and the function of release 1.3, and lowers the peak load from
25.80 to 23.47 mW.

- Result bit 41, `saturated`, is part of the RTL (Serow-RUE interface, sections 5.1 and 5.2). Release 1.3 had made
  it as a metal-only ECO on spare cells. The testbench and model of release 1.3 are the locked copies of `tb/` and
  `model/`, and their run `saturated_bit` fails on the RTL of release 1.2.
- The bank datapath registers (queue entries, read-modify-write stage and kept count) are clocked by 36 gates on
  their own load conditions, proved against the ungated bank by `make prove-bank-gating` (specification, section
  8.1). Gates on the kept count alone and on the BIST controller's state were proved as well, but every layout with
  them overflowed global routing, so they are left out (run 15).
- The 58 spare flip-flops sit behind 13 clock gates near the clock root, whose enables take the scan enable and
  whose test enables are tied low. They draw no clock power in the functional mode, shift with their chains, and an
  ECO opens a gate by moving its test enable to a tie-high net. The longest scan wire into or out of a spare is 440.7 um,
  against 807.7 um in release 1.2. A spare group stands within about 100 um of every spine cell (specification,
  section 17).
- The clock tree builder takes buf_2 to buf_8 with a buf_4 root buffer, since every gated clock net gets a root
  buffer of its own. The channel mouths are kept free of cells (runs 12 and 15).
- `eco/` keeps the metal-only ECO method for the next change, against the layout of this release: patches named
  in `ECO_PATCHES`, its `[frozen]` table in `eco/serow_rue.toml`, and `make eco-signoff`. Release 1.3 is built from
  its own commit (integration notes, section 11).
- `make check-deep-counts` runs the peak load's event rate on counts that toggle their upper bits, by a testbench
  top of its own on the final netlist, and prices it beside the peak load (specification, section 15.2).

A clone of `16953de` into an empty folder beside the locked limits, with an empty build folder and an empty HOME,
was built by `make python-env` and then by `make signoff`, which rebuilt the layout byte for byte as the
development build, ran the sign-off command with its power and IR checks over the two frame scans beside it, then
every design check, and ended with make's status 0 after 89 minutes. The command gave SIGNOFF PASS with 30 checks,
`lock` and `record` among them, and every design check of `make checks` passed. The release run (`signoff run signoff/serow_rue.toml --release`) on the same
build gave SIGNOFF PASS with 30 checks in 19 minutes, with nothing pending. Later commits change documents, pictures and the
bad case of the fault coverage run only.

## Earlier releases

Each release stays buildable from its commit, and its run record gives its figures.

| Release | Commit | Run | Contents |
|---|---|---|---|
| 1.0 | `21e71b3` | 08 | First release: RTL, layout, scan, both modes signed off |
| 1.1 | `7dd843b` | 09 | Clock gates of the frame-scan datapath, frame scans below the peak load |
| 1.2 | `67a4959` | 10 | Spare cells in the base layers |
| 1.3 | `b46e6c3` | 11 | Result bit 41 as a metal-only ECO on the spares of release 1.2 |
| 2.0 | `16953de` | 15 | Bit 41 in the RTL, bank datapath gates, gated spares, a denser spine cover |

## Targets and results

The table gives each target against its measured value in releases 1.1, 1.3 and 2.0. Every figure of release 2.0
comes from run 15 at commit `16953de`, of release 1.3 from run 11 at commit `b46e6c3` and of release 1.1 from run 09
at commit `7dd843b`, unless the last column names another source. The IR limits are those of the specification, 2%
per rail and 1.5% at every clock-tree cell at 1.25 times the peak-load power, which the sign-off command checks as
1.6% and 1.2% at that power.

| Target | Limit | Release 1.1 (run 09) | Release 1.3 (run 11) | Release 2.0 (run 15) | Source |
|---|---|---|---|---|---|
| Peak-load power (workload window) | at most 23.5 mW | 24.81 mW | 25.80 mW | 23.47 mW | command |
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.753 ns | +0.514 ns | +0.592 ns (`rd_data[49]` to the SRAM's `A_DIN[50]` in bank 9) | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.113 ns (fast) | +0.108 ns (fast) | +0.111 ns (fast, shift) | command |
| Setup slack, shift at 20 MHz | >= 0 | +22.961 ns | +22.806 ns | +23.409 ns | command |
| Worst clock-gate enable, setup at slow and hold at fast | >= 0 | +1.251 ns and +0.317 ns | not listed | +1.082 ns (`g_lane[1].u_peak_picker.g_slot[0].u_mask_gate`) and +0.276 ns (`u_egress.u_frame_gate`); bank gates from +0.350 ns hold | make gate-margins |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 3.25 mV, VDD 3.16 mV | VSS 3.42 mV, VDD 3.28 mV | VSS 4.05 mV (0.34%), VDD 3.54 mV (0.30%), both at input buffers on the west edge | command |
| Static IR drop, worst rail, over the frame scans, workload and noise | <= 1.6% | 2.24 and 2.25 mV at 22.18 and 22.38 mW | not run | 2.27 and 2.28 mV at 22.94 and 23.13 mW | command, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 1.84 mV, VSS 2.14 mV | not run | VDD 1.88 mV (0.16%), VSS 2.04 mV (0.17%) at a clock-tree cell in the clear | check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | 2.47 mV of 2,057 cells | 2.28 mV of 2,174 cells | 1.95 mV (0.16%) of 2,374 cells | check-clock-ir |
| Frame scan, noise scan, clear, BIST, random and saturate power against the peak load | <= 100% (95% for the scans) | 79%, 80%, 84%, 80%, 56%, 74% | not run | 87%, 87%, 91%, 87%, 58%, 77% (peak priced alike 23.24 mW) | check-modes-power |
| Counts that toggle their upper bits, at the peak load's rate | listed if above the peak load | not run | not run | 24.03 mW against 23.24 mW priced alike, 103% of the peak load; drop VDD 3.87 mV, VSS 4.08 mV (listed in `tb/pending`) | check-deep-counts |
| Peak load and frame scans with the routed delays (typical corner) | listed if above the peak load | not run | not run | 23.59 mW, 0.12 mW above the command's 23.47 mW and 0.35 mW above the same window without delays (glitches 4.2% of the cells, 0.34 mW of it in the bank datapath); scans 20.27 and 20.45 mW | check-timed-power |
| Timed runs of the final netlist, workload and random | bench passes, every notice explained | not run | not run | fast corner passes (3 notices, all at a synchroniser); slow corner fails: the bench drives inputs 1.0 ns after the port edge, before the 2.30 to 2.47 ns clock arrival at the west registers, and 101 notices under reset are unexplained | check-timed-power |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000 and 520 | 1,000 and 520 | 1,000 and 520 | runs workload, saturate |
| Cells | about 32,000, ceiling 64,000 | 37,756 | 37,806 | 37,757 | command |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | none | 772 in 103 groups, 1.6%; farthest cell 150.7 um | 875 in 115 groups and 13 clock gates, 1.76%; farthest spine cell 107.9 um, 99% within 99.8 um; farthest cell 150.2 um, in a channel mouth | make check-spares |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 3,697,813 um2 | 3,697,813 um2 | command |
| Utilization at placement after scan insertion | 54% | 55.1% | 55.4% | 55.6% | check-floorplan |
| Global-route overflow, reduced capacity | no worse than 3 tracks | 3 tracks | 3 tracks | 2 tracks, none over the real tracks | flow, global route |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 99.5% and 99.1% | 99.5% and 98.9% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 86.7% and 85% | 90% and 85% | 90% and 85% | command |
| Scan shift through all eight chains | every bit | 2,055 bits, 8 chains of 901 or 902 | 2,051 bits, 8 chains of 907 or 908 | 2,048 bits, 8 chains of 909 | check-scan |
| Stuck-at fault coverage of the final netlist | test coverage within half a point of 94.71% | 83.90% in capture, test coverage 94.77% | 82.88% in capture (83.55% without the spares' faults), test coverage 94.71% | 82.08% in capture (83.02% without the spares' faults), test coverage 94.50%, 5,694 patterns | make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | command |
| `make signoff` from a fresh clone | status 0, SIGNOFF PASS | status 0, SIGNOFF PASS, 30 checks | status 0, SIGNOFF PASS, 30 checks on the layout and 31 on the ECO | status 0 in 89 minutes, SIGNOFF PASS, 30 checks | run |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks on the ECO and 30 on the layout | SIGNOFF PASS, 30 checks | run |

Against release 1.1, whose peak load was 24.81 mW, release 2.0 draws 1.34 mW less with the spares and the saturated
bit that release 1.1 did not have. Against release 1.3 it saves 2.33 mW: 1.59 mW in the bank datapath flops for 0.11 mW
in their gates, 0.27 mW in the spare flip-flops and 0.65 mW in the clock tree (run 15, Table 3).

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners, static IR drop at the peak load and at every other
window, DRC and LVS, the design checks that the command does not make, clock gating of the frame-scan and bank
datapaths, the peak load at 23.47 mW, stuck-at fault coverage, the hand-off views with their read-back, spare cells
behind gated clocks, the saturated bit in the RTL, and the metal-only ECO method.

Open, each on its own row of `tb/pending`:

- `grt_overflow_draw`: global routing ends with 2 tracks over the reduced capacity, none over the real tracks, but
  the figure follows the placement draw. The gated netlist gave 1 to 124 tracks over eight placement seeds (run 12),
  and every layout with two more gates in it 8 to 60 tracks, always beside the inner corners of the macros (run 15).
- `forward_and_bist_gates`: the gates on the kept count and on the BIST controller's state were proved but left
  out, since every layout with them overflowed. They would save about 0.35 mW.
- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again on the layout of `d0024d2`
  with one instance named: the power check stopped with 'must be a macro of the layout'. `make check-window-ir`
  stands in.
- `deep_count_load`: counts that toggle their upper seven bits draw 103% of the peak load at its event rate (make
  check-deep-counts). Their drop, 4.08 mV, is solved by the project's check, not by the sign-off command.
- `saturation_corners`: no run saturates a count in the last bin of a period-0 histogram or in the last histogram
  scanned, and each lane sees 65,535 in only two of the three periods (verification report, section 1.3).
- `redundant_faults`: 21 stuck-at faults on the enables of the ingress drop counters, skid buffer and BIST fail
  register are redundant, and the spares' faults are untestable until an ECO connects them.
- `timing_simulation`: no transition-delay fault coverage was run. The timed simulation of the final netlist
  (`make check-timed-power`) passes at the fast corner and fails at the slow corner, where the bench drives the
  inputs before the clock reaches the west edge's registers (verification report, section 5).
- `eco_gate_opening`: an ECO opens a spare flip-flop's gate onto an existing tie-high net only. The method ran as
  the spare trial and a dry run on a development build with the spare cover of this release (commit `41df32d`), not
  as a signed-off ECO. On the release layout `make spare-trial` stops in the assignment step, because every net of
  `u_scan_seq.state[1]`, an input of the release 1.3 patch, already drives eight loads, and the step cannot yet
  branch a signal through a spare buffer (specification, section 17.4).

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
CI's script took 433 s on a clean clone of `c19b76e` with an empty HOME, `make ci` 414 s of it, while a
sign-off run shared the machine.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about eight minutes
    make signoff          # the command's whole run and the frame scan windows, then the design checks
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
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` took 89 minutes on eight
threads (run 15), with the fault coverage run and a CI run sharing the machine for part of it.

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
| `model/`, `tb/` | Reference model and self-checking testbench (locked copies), and the open items (`tb/pending`) |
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
