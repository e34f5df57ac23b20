# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer, each with a flag for counts that saturated. It is one flat block in IHP SG13G2 at
133.3 MHz, with 37,806 cells and twelve 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist), and 772 spare cells in its
base layers, of which 123 carry the flag.

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of release 1.2 (2,687.52 x 1,375.92 um, run 10), whose base layers release 1.3
keeps: two columns of six SRAMs facing their channels, the filter lanes, peak pickers and pairing unit in the spine,
events entering on the west edge and results leaving on the east edge. It is `make layout`'s picture, made small by
`scripts/layout_picture.py`.

## Release 1.3

Release 1.3 is commit `b46e6c3` (run 11, `runs/11_functional_eco.rst`). It adds result bit 41, `saturated`, to the
routed layout of release 1.2 as a metal-only ECO on its spare cells. Bit 41 is 1 in both result words of a
macropixel when a count of any of its three histograms reached 65,535 in the frame, and 0 in an empty word
(Serow-RUE interface, sections 5.1 and 5.2). The point-cloud packer can then weigh a return built on lost photons.

The RTL and scripts of release 1.2 stay as they are, and `make` rebuilds its routed database from them. The change
lives in `eco/`: `eco/rtl.patch` (the RTL, with its reason in its header), `eco/bench.patch` (testbench and model,
with the run `saturated_bit` and the flag checked in every run), the ECO stage (`eco/eco.mk`, `eco/eco.tcl` and its
Python) and the sign-off configuration `eco/serow_rue.toml`. That configuration has the same limits, the patched
design, a `[frozen]` table against the rebuilt layout of release 1.2 (base layers, pins, outline, TopMetal1 and
TopMetal2), and no allowance for `res_data[41]` as a constant output. The stage synthesizes the patched RTL, finds
the registers and outputs whose function changed, maps their cones onto the spare gate types and onto 123 spares
(48 NAND2, 41 NOR2, 9 OR2, 5 inverters, 5 MUX2, 4 XOR2, 3 AND2, 3 buffers and 5 flip-flops), and reroutes only the
265 touched nets, in 23 s on the routed database. No spare type ran short. Distance limited the patch: the
two 16-input compares drew gates from groups up to about 500 um apart (specification, section 17.4).

A clone of `b46e6c3` into an empty folder beside the locked limits, with an empty build folder and an empty HOME,
on a machine whose Python lacked the packages that the scripts import, was built by `make python-env` and then by
`make signoff`, which rebuilt the layout of release 1.2 and the ECO on it, ran the sign-off command on both side by
side and ended with make's status 0 after 112 minutes. The command gave SIGNOFF PASS with 30 checks on the layout
and SIGNOFF PASS with 31 checks on the ECO, `frozen` and `record` among them, and every design check of `make checks`
and `make eco-checks` passed (scan shift through every chain, four-state check, clock-tree IR). The release runs
(`--release`) of both configurations on the same build gave SIGNOFF PASS, with 30 checks on the layout and 31 on
the ECO. A first fresh-clone run of `0ae487d` had stopped the ECO's sign-off at once for a missing prerequisite,
which `b46e6c3` adds.

## Release 1.2

Release 1.2 is commit `67a4959` (run 10, `runs/10_spare_cells.rst`): the function of release 1.1 with spare cells in
the base layers. The flow stage `3_spares` adds 103 groups after placement, 772 spares (inverters, NAND2, NOR2,
AND2, OR2, XOR2, MUX2, buffers, delay cells and 52 scan flip-flops) and 258 tie cells, 1.6% of the standard cells,
with a group within 125 um of every row outside the channel mouths (specification, section 17). The flip-flops are
on the core clock tree and in the scan chains. Placed before placement, the groups moved every other cell and global
routing overflowed at the channel mouths. Added after it, the layout keeps the placement of release 1.1 and its 3
tracks of overflow. The spares cost 0.98 mW of the peak load (4%), mostly the clock tree that reaches the
flip-flops. The testbench gained the other direction of the `ev_ready` rule and its run `full_queue`, and the fault
coverage run picks its bad case by a rule and gives its figures with and without the spares' own faults.

A clone of `67a4959` into an empty folder beside the locked limits, with an empty build folder and an empty HOME, on
a machine whose Python lacked the packages that the scripts import, was built by `make python-env` and then by `make
signoff`, which ended with make's status 0 after 103 minutes. The sign-off command gave SIGNOFF PASS with 30
checks, every design check of `make checks` passed (`make check-spares` among them), and the release run
(`signoff run signoff/serow_rue.toml --release`) on the same build gave SIGNOFF PASS with 30 checks. A first such run
of `7af3d6e` failed only the command's `record` check, because the spares move the recorded figures by more than
2%, so they were recorded in `67a4959` and the run made again.

Release 1.1 is commit `7dd843b` (run 09, `runs/09_clock_gating.rst`), with the clock gates of the frame-scan
datapath, and release 1.0 is commit `21e71b3` (run 08). Both stay buildable from their commits.

## Targets and results

The table gives each target against its measured value in releases 1.1, 1.2 and 1.3. Every figure of release 1.3
comes from run 11 at commit `b46e6c3`, of release 1.2 from run 10 at commit `67a4959` and of release 1.1 from run 09 at
commit `7dd843b`, unless the last column names another source. The IR limits are those of the specification, 2% per
rail and 1.5% at every clock-tree cell at 1.25 times the peak-load power, which the sign-off command checks as 1.6%
and 1.2% at that power.

| Target | Limit | Release 1.1 (run 09) | Release 1.2 (run 10) | Release 1.3 (run 11) | Source |
|---|---|---|---|---|---|
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.753 ns | +0.720 ns | +0.514 ns (`taps[6]` to `saturated_flag[0]`, the new flag's path) | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.113 ns (fast) | +0.107 ns (fast) | +0.108 ns (fast) | command |
| Setup slack, shift at 20 MHz | >= 0 | +22.961 ns | +22.985 ns | +22.806 ns | command |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 3.25 mV (0.27%), VDD 3.16 mV (0.26%) | VSS 3.42 mV (0.28%), VDD 3.28 mV (0.27%) | VSS 3.42 mV (0.28%), VDD 3.28 mV (0.27%) | command |
| Static IR drop, worst rail, over the frame scans, workload and noise | <= 1.6% | 2.24 and 2.25 mV at 22.18 and 22.38 mW | 1.99 and 2.00 mV at 23.06 and 23.27 mW | not run | command, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 1.84 mV (0.15%), VSS 2.14 mV (0.18%) | VDD 1.91 mV (0.16%), VSS 2.14 mV (0.18%) | not run | check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | 2.47 mV (0.21%) of 2,057 cells | 2.28 mV (0.19%) of 2,174 cells | 2.28 mV (0.19%) of 2,174 cells | check-clock-ir |
| Peak-load power (workload window) | sets the IR check | 24.81 mW, SRAMs 15.15 mW (estimate) | 25.79 mW, of it 0.30 mW in the spares | 25.80 mW | command, check-modes-power |
| Frame scan, noise scan, clear, BIST, random and saturate power against the peak load | <= 100% (95% for the scans) | 79%, 80%, 84%, 80%, 56%, 74% | 79%, 80%, 84%, 80%, 57%, 74% | not run | check-modes-power |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks, and one bank | >= 1,000 and >= 500 events per 1,000 cycles | 1,000 and 520 | 1,000 and 520 | 1,000 and 520 | runs workload, saturate |
| Cells | about 32,000, ceiling 64,000 | 37,756 | 37,756 | 37,806 | command |
| Spare cells | 1 to 2% of the cells, a group within about 100 um | none | 772 in 103 groups, 1.6%; farthest cell 150.7 um from a group | 649 free of 772 | make check-spares, ECO stage |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 3,697,813 um2 | 3,697,813 um2 | command |
| Utilization at placement after scan insertion | 54% | 55.1% | 55.4% | as release 1.2 | check-floorplan |
| Global-route overflow, reduced capacity | none | 3 tracks, none over the real tracks | 3 tracks, none over the real tracks | as release 1.2 | flow, global route |
| Frozen base layers, pins, outline, TopMetal1 and TopMetal2 | unchanged | n/a | n/a | 0 changes; 0 cells added, removed, resized or moved; 265 nets rerouted | command |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 99.5% and 99.1% | 99.5% and 99.1% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 86.7% and 85% | 86.7% and 85% | 90% and 85% | command |
| Scan shift through all eight chains | every bit | 2,055 bits, 8 chains of 901 or 902 | 2,051 bits, 8 chains of 907 or 908 | 2,051 bits, 8 chains of 907 or 908 | check-scan |
| Stuck-at fault coverage of the final netlist | not set | 83.90% in capture, test coverage 94.77% | 82.73% in capture (83.55% without the spares' faults), test coverage 94.70% | 82.88% in capture (83.55% without the spares' faults), test coverage 94.71%, 5,685 patterns | make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | command |
| `make signoff` from a fresh clone | status 0, SIGNOFF PASS | status 0, SIGNOFF PASS, 30 checks | status 0, SIGNOFF PASS, 30 checks | status 0, SIGNOFF PASS, 30 checks on the layout and 31 on the ECO | run |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks on the ECO and 30 on the layout | run |

The fault coverage of release 1.2 comes from a build of commit `870e28c`, whose final netlist is that of run 10, and
that of release 1.3 from the ECO'd netlist of a build of commit `368fa64`, the layout of run 11.

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners, static IR drop at the peak load and at every other
window, DRC and LVS, the design checks that the command does not make, clock gating of the frame-scan datapath, the
peak-load window as the slice's largest load, stuck-at fault coverage, the Python environment, the hand-off views
with their read-back, spare cells in the base layers, and the saturated bit as a metal-only ECO on them. The RTL was
changed twice after freeze, for the `ev_ready` race shown by the bench run `ready_race` and for the clock gates of
release 1.1. The saturated bit is a patch in `eco/`, and the frozen RTL is unchanged.

Open, each listed in `signoff/pending` or in the verification report:

- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again on the layout of release
  1.2 with one instance named: the power check stopped with 'must be a macro of the layout'. `make
  check-window-ir` stands in.
- The ECO's own sign-off runs the peak-load window only: its frame scans, the mode windows and the window IR were
  run on release 1.2, whose windows the patch changes by the five new registers and their gates alone.
- The bank datapath registers (queue, read-modify-write, forward count) have gates on their own load conditions in
  the RTL (specification, section 8.1), not yet on a layout. Their saving of up to 2.6 mW of the peak load is an
  estimate, and both earlier layouts with bank datapath gates overflowed global routing (run 09).
- Global routing ends with 3 tracks over the reduced capacity, none over the real tracks.
- The spare flip-flops sit on the free-running clock tree, which costs 0.67 mW of the peak load, and enter the scan
  chains up to 808 um from the register before them. The farthest standard cell lies 150.7 um from a group, in a
  channel mouth, beyond the plan's 125 um.
- The patch of release 1.3 spreads over about 500 um around each lane's compare, since only two to four groups
  stand near it. A denser cover of the spine is the first change to the spare plan (specification, section 17.4).
- The peak-load run leaves the upper seven bits of every count static (counts 205 to 306). The estimate of 1 mW
  more for full toggling rests on reasoning, not a run (specification, section 15.2).
- No run saturates a count in the last bin of a period-0 histogram or in the last histogram scanned, and each lane
  sees 65,535 in only two of the three periods (verification report, section 1.3).
- 21 stuck-at faults on the gates of the ingress drop counters and skid buffer and of the BIST fail register are
  redundant, because those registers keep their value while the enable is low (verification report, section 6.2).
  The spare gates' faults are untestable until an ECO connects them, and a spare that an ECO takes keeps its name,
  so the figures without the spares' faults leave its faults out too.
- No timing simulation was run, and no transition-delay fault coverage. The stuck-at patterns leave the SRAM shadow
  (4.8% of the faults) to the memory BIST (verification report, section 6).

## Hand-off views

After `make signoff`, `make eco-handoff` writes the views of release 1.3, the ECO'd block, into
`build/eco/serow_rue/handoff/` and `make eco-check-handoff` reads them back against it. `make handoff` and `make
check-handoff` do the same for the layout of release 1.2 in `build/serow_rue/handoff/`. None of them is committed.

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

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on the design and on the
patched design of the ECO, the flow through global placement with its own constraint, macro and supply checks,
equivalence of the placed netlist with the RTL, the sign-off command's early checks on the placed layout, and the
floorplan and scan check on the layout with spares. It took 11 minutes on the idle development machine, and 21 with two sign-off
runs sharing it, after `make python-env`.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about five minutes
    make signoff          # layout and ECO, the command's whole runs on both and the frame scan windows, then the checks
    make handoff          # after make signoff: the views above
    make check-handoff    # the views read back against the routed block
    make fault-coverage   # after make layout: stuck-at coverage and patterns of the final netlist, about 25 minutes
    make gating-table     # after make signoff: register groups clocked in cycles without a change of data
    make gate-margins     # after make signoff: setup and hold slack into every clock gate's enable
    make eco-functional   # the patches of eco/ on spare cells of the routed layout, in build/eco, about ten minutes
    make eco-handoff      # after make signoff: the views of the ECO'd block
    make eco-check-handoff # the ECO's views read back against its layout

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere. Every
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` took 84 minutes on eight
threads, with at most 13.8 GB in use on the machine, while the fault coverage run and the hand-off shared it (run 09).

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
- GNU patch, which applies the patches of `eco/` to a copy of the RTL, testbench and model.
- The IHP SG13G2 kit under `$PDK_ROOT` and the flow's platform views under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, in the order of `rtl/files.f` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts |
| `eco/` | Functional ECO: RTL patch, patch extraction, spare assignment and the script on the routed layout |
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`runs/signoff.csv` is written by the sign-off command's `--record`.
