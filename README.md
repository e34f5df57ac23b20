# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer. It is one flat block in IHP SG13G2 at 133.3 MHz, with 37,756 cells and twelve
256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist).

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of release 1.1 (2,687.52 x 1,375.92 um, run 09): two columns of six SRAMs
facing their channels, the filter lanes, peak pickers and pairing unit in the spine, events entering on the west edge
and results leaving on the east edge. It is `make layout`'s picture, made small by `scripts/layout_picture.py`.

## Release 1.1

Release 1.1 is commit `7dd843b` (run 09, `runs/09_clock_gating.rst`). A clone of it into an empty folder beside the
locked limits, with an empty build folder and an empty HOME, on a machine whose Python lacked the packages that the
scripts import, was built by the install step `make python-env` and then by `make signoff`, which ended with make's
status 0. The sign-off command gave SIGNOFF PASS with 30 checks, and every design check of `make checks` passed. The
release run (`signoff run signoff/serow_rue.toml --release`) on the same build gave SIGNOFF PASS with
30 checks. Later commits change documents, and the bad case of the fault coverage run, only.

What changed from release 1.0:

- **Clock gating of the frame-scan datapath.** In release 1.0 `make check-modes-power` failed: priced alike, both
  frame scans drew 107% of the peak-load window, so the peak-load run was not the slice's largest load. The RTL
  was changed after freeze for that reason alone (commit `9f5c63d`): 30 clock gates, each with one enable (the load
  condition of its register group) and `scan_en` as test enable, over 1,301 flops of the read mux, filter lanes,
  peak pickers, ingress, egress and BIST controller. The specification (section 8.1) states the rule and lists
  every gate and every register group before and after. The frame scans now draw 79% and 80% of the peak load,
  `check-modes-power` passes, and the row `modes_power` has left `signoff/pending`.
- **Python packages.** `make python-env`, run by `.ci/run`, installs every package that the scripts import
  (`scripts/requirements.txt`). `make tools-present` checks every program and module that `make signoff`,
  `make handoff`, `make fault-coverage` and `make ci` use, and `make check-tools-present` sees it fail by name
  with the packages missing and with the SAT solver missing.
- **Own checks.** `make gating-table` and `make gate-margins` give the gating table and the slack into every
  clock gate's enable, and `make check-peak-ties` runs a unit bench of the peak picker that catches a mutant which
  the bench lets survive (verification report, sections 3 and 4).

Release 1.0 is commit `21e71b3` (run 08, `runs/08_release_signoff.rst`) and stays buildable from that commit. It
has no install step, so its `make ir-maps` needs matplotlib in the Python that `PYTHON_EXE` names.

## Targets and results

The table gives each target against its measured value in release 1.0 and in release 1.1. Every figure of release
1.1 comes from run 09 at commit `7dd843b` and every figure of release 1.0 from run 08 at commit `21e71b3`, unless the
last column names another source. The IR limits are those of the specification, 2% per rail and 1.5% at every
clock-tree cell at 1.25 times the peak-load power, which the sign-off command checks as 1.6% and 1.2% at that power.

| Target | Limit | Release 1.0 (run 08) | Release 1.1 (run 09) | Source |
|---|---|---|---|---|
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.634 ns | +0.753 ns | command |
| Hold slack, func and shift, slow and fast | >= 0 | +0.108 ns (fast) | +0.113 ns (fast) | command |
| Setup slack, shift at 20 MHz | >= 0 | +23.385 ns | +22.961 ns | command |
| Worst clock-gate enable, setup (slow) and hold (fast) | >= 0 | not listed | setup +1.251 ns, of the new gates +1.311 ns (`u_candidate_gate`); hold +0.317 ns (`g_tag[2].u_tag_gate`) | make gate-margins |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 4.69 mV (0.39%), VDD 4.18 mV (0.35%) | VSS 3.25 mV (0.27%), VDD 3.16 mV (0.26%) | command |
| Static IR drop per rail over the frame scans, workload and noise | <= 1.6% | VSS 2.64 and 2.65 mV (0.22%) at 30.55 and 30.81 mW | VSS 2.24 and 2.25 mV (0.19%) at 22.18 and 22.38 mW | command, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 2.50 mV (0.21%), VSS 2.40 mV | VDD 1.84 mV (0.15%), VSS 2.14 mV (0.18%) | check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | 2.40 mV (0.20%) at the peak load, 2.50 mV in the clear | 2.47 mV (0.21%) at the peak load, 2.14 mV in the clear | check-clock-ir, check-window-ir |
| Peak-load power (workload window) | sets the IR check | 26.30 mW, SRAMs 15.15 mW (estimate) | 24.81 mW, SRAMs 15.15 mW (estimate) | command, peak-figures |
| Frame scan, noise scan, clear, BIST, random and saturate power against the peak load | <= 100% (95% for the scans) | 107%, 107%, 85%, 80%, 58%, 79%: **miss** | 79%, 80%, 84%, 80%, 56%, 74% | check-modes-power |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 19 cycles | command, bench |
| Throughput, spread over all banks | >= 1,000 events per 1,000 cycles | 1,000 | 1,000 | run workload |
| Throughput, one bank | >= 500 events per 1,000 cycles | 520 | 520 | run saturate |
| Cells | about 32,000, ceiling 64,000 | 38,174 (LANES = 2) | 37,756 (LANES = 2) | command |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 3,697,813 um2 | command |
| Utilization at placement after scan insertion | 54% | 55.2% placed | 55.1% placed | check-floorplan |
| Global-route overflow | none | 17 tracks over the reduced capacity, none over the real tracks | 3 tracks over the reduced capacity, none over the real tracks | flow, global route |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 99.5% and 99.1% | command |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 75%; second draw 86.7% and 90% | 86.7% and 85%; second draw 86.7% and 90% | command; second draw at `a232f14` |
| Scan shift through all eight chains | every bit | 2,049 bits, 8 chains of 900 or 901 | 2,055 bits, 8 chains of 901 or 902 | check-scan |
| Stuck-at fault coverage of the final netlist | not set | 83.82% in capture, test coverage 94.73%, 5,689 patterns | 83.90% in capture, test coverage 94.77%, 5,674 patterns | make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | none unknown | check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | command |
| `make signoff` from a fresh clone | status 0, SIGNOFF PASS | status 2 (check-modes-power), SIGNOFF PASS, 29 checks | status 0, SIGNOFF PASS, 30 checks | run |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 30 checks; `modes_power` and `sram_instance_power` pending | SIGNOFF PASS, 30 checks; `sram_instance_power` pending | run |

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners, static IR drop at the peak load and at every other
window, DRC and LVS, the design checks that the command does not make, clock gating of the frame-scan datapath, the
peak-load window as the slice's largest load, stuck-at fault coverage, the Python environment and the hand-off views
with their read-back. The RTL was changed twice after freeze: for the `ev_ready` race shown by the bench run
`ready_race` (verification report, section 5), and for the clock gates of release 1.1, on the failing
`check-modes-power` of run 08.

Open, each listed in `signoff/pending` or in the verification report:

- `sram_instance_power` (tool): the sign-off command, version 1.6d, takes only a macro master under `[power]
  macro_mw`, so it cannot load the two busy SRAMs of the clear and the BIST. Tried again on the layout of release
  1.1 with one instance named: the power check stopped with 'must be a macro of the layout'. `make
  check-window-ir` stands in.
- The bank datapath registers (queue, read-modify-write, forward count) stay behind each bank's event gate, clocked
  in 42% of the cycles of the peak load while their data changes in far fewer. Gates on their own load conditions
  would lower the peak load by up to 3 mW, but both layouts that tried them overflowed global routing (53 and 75
  tracks; run 09).
- Global routing ends with 3 tracks over the reduced capacity, none over the real tracks.
- The peak-load run leaves the upper seven bits of every count static (counts 205 to 306). The estimate of 1 mW
  more for full toggling rests on reasoning, not a run (specification, section 15.2).
- The reference model bounds each bank queue from above, so the bench fails a fall of `ev_ready` in a frame while no
  queue can be full, but checks neither a fall while a queue could be full nor that the port closes at a full queue
  (verification report, sections 1.1 and 5).
- 21 stuck-at faults on the gates of the ingress drop counters and skid buffer and of the BIST fail register are
  redundant, because those registers keep their value while the enable is low, so a gate stuck open changes
  nothing that a pattern captures (verification report, section 6.2).
- No timing simulation was run, and no transition-delay fault coverage. The stuck-at patterns leave the SRAM shadow
  (4.8% of the faults) to the memory BIST (verification report, section 6).

## Hand-off views

After `make signoff`, `make handoff` writes the views into `build/serow_rue/handoff/` and `make check-handoff` reads
them back against the routed block. None of them is committed.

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
sign-off command's early checks on the placed layout, and the floorplan and scan check. It took six and a half to nine minutes on the
development machine, after 26 s of `make python-env`.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about two and a half minutes
    make signoff          # layout, the sign-off command's whole run and its two frame scan windows, then make checks
    make handoff          # after make signoff: the views above
    make check-handoff    # the views read back against the routed block
    make fault-coverage   # after make layout: stuck-at coverage and patterns of the final netlist, about 25 minutes
    make gating-table     # after make signoff: register groups clocked in cycles without a change of data
    make gate-margins     # after make signoff: setup and hold slack into every clock gate's enable
    make eco-functional   # the patches of eco/ on spare cells of the routed layout, in build/eco (run 10)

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
