# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer. It is one flat block in IHP SG13G2 at 133.3 MHz, with 38,174 cells and twelve
256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist).

![Routed layout](doc/figures/layout.png)

The picture shows the routed block of release 1.0 (2,687.52 x 1,375.92 um, run 08): two columns of six SRAMs
facing their channels, the filter lanes, peak pickers and pairing unit in the spine, events entering on the west edge
and results leaving on the east edge. It is `make layout`'s picture, made small by `scripts/layout_picture.py`.

## Release 1.0

Release 1.0 is commit `21e71b3`. A clone of it into an empty folder, with an empty build folder, rebuilt every
result with `make signoff`, and the sign-off command gave SIGNOFF PASS with 29 checks. The release run
(`signoff run signoff/serow_rue.toml --release`) on the same build, with the locked limits beside it, gave SIGNOFF
PASS with 30 checks (run 08, `runs/08_release_signoff.rst`). The layout is the same, byte for byte, as that of run
07 at commit `64a3598`, the first release run. The testbench, the model and the design checks changed after it, so
the whole run was made again. Later commits change documents only.

The block is **not signed off for release**, because one of the project's own design checks fails and stays listed
in `signoff/pending` (row `modes_power`). Priced as the command prices the peak load, the frame scan draws 107% of
the peak-load window, over the workload's histograms and over noise alike, so the peak-load run that the
requirements define is not the slice's largest load. Every window above it has an IR solve that passes. The
command's power and IR checks over the two frame scans give at most 2.65 mV (0.22%), and `make check-window-ir`
gives at most 2.50 mV at the load of the clear and the BIST, against 4.69 mV at the peak load.

## Targets and results

The table gives each target against its measured value. Every figure comes from run 08 at commit `21e71b3` unless
the last column names another run. The IR limits are those of the specification, 2% per rail and 1.5% at every
clock-tree cell at 1.25 times the peak-load power, which the sign-off command checks as 1.6% and 1.2% at that power.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.634 ns | 08 |
| Hold slack, func and shift, slow and fast | >= 0 | +0.108 ns (fast) | 08 |
| Setup slack, shift at 20 MHz | >= 0 | +23.385 ns | 08 |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 4.69 mV (0.39%), VDD 4.18 mV (0.35%) | 08 |
| Static IR drop per rail over the frame scans, workload and noise | <= 1.6% | VSS 2.64 and 2.65 mV (0.22%) at 30.55 and 30.81 mW | 08, frame scans |
| Static IR drop per rail at the clear and the BIST, two SRAMs busy | <= 1.6% | VDD 2.50 mV (0.21%), VSS 2.40 mV (0.20%) | 08, check-window-ir |
| IR drop at every clock-tree cell | <= 1.2% (1.5% at 1.25 times) | 2.40 mV (0.20%) at the peak load, 2.50 mV in the clear | 08, check-clock-ir, check-window-ir |
| Peak-load power (workload window) | sets the IR check | 26.30 mW, SRAMs 15.15 mW (estimate) | 08, peak-figures |
| Frame scan, clear, BIST, random and saturate power against the peak load | <= 100% | 107% (107% over noise), 85%, 80%, 58%, 79% | 08, check-modes-power, **miss** |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 08 |
| Throughput, spread over all banks | >= 1,000 events per 1,000 cycles | 1,000 | 08, run workload |
| Throughput, one bank | >= 500 events per 1,000 cycles | 520 | 08, run saturate |
| Cells | about 32,000, ceiling 64,000 | 38,174 (LANES = 2) | 08 |
| Die area | 3,660,000 to 3,735,000 um2 | 3,697,813 um2 | 08 |
| Utilization at placement after scan insertion | 54% | 55.2% placed | 08, check-floorplan |
| Global-route overflow | none | 17 tracks over the reduced capacity, none over the real tracks | 08; three attempts in run 06 |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 08 |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 75%; second draw 86.7% and 90% | 08; second draw at `678aa87` |
| Scan shift through all eight chains | every bit | 2,049 bits, 8 chains of 900 or 901 | 08, check-scan |
| Stuck-at fault coverage of the final netlist | not set | 83.82% in capture, test coverage 94.73%, 5,689 patterns | 08 (first pass, `5e883a1`), make fault-coverage |
| Control outputs known after reset, four states | none unknown | none unknown | 08, check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 08 |
| Sign-off verdict, `make signoff` from a fresh clone | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 08 |
| Release run (`--release`) | passes, nothing pending | SIGNOFF PASS, 30 checks; `signoff/pending` holds `modes_power` and `sram_instance_power` | 08 |

## Status

Closed: the full-size RTL and its testbench, coverage and mutants in CI, the layout to GDS with scan, clock tree,
routing and ECO stage, timing in both modes at both corners, static IR drop at the peak load and at every larger or
more concentrated load, DRC and LVS, the design checks that the command does not make, stuck-at fault coverage, and
the hand-off views with their read-back. The RTL was changed once after freeze, for the `ev_ready` race shown by
the bench run `ready_race` (verification report, section 5). The reference model states when `ev_ready` may fall
inside a frame, and the bench fails any other fall (verification report, section 1.1).

Open, each listed in `signoff/pending` or in the verification report:

- `modes_power`: both frame scans draw 107% of the peak-load window, so the peak-load run is not the slice's
  largest load. Each larger window is solved for IR and passes. The SRAM part of every window rests on counted
  accesses and is an estimate.
- `sram_instance_power` (tool): the sign-off command prices each SRAM from its pin toggles and adds one figure to
  every macro, so it cannot load the two busy SRAMs of the clear and the BIST. `make check-window-ir` stands in.
- Global routing ends with 17 tracks over the reduced capacity, none over the real tracks, at the inner corners of
  three macros and in channel B (run 06 records the cause and three attempts).
- The reference model bounds each bank queue from above, so the bench fails a fall of `ev_ready` in a frame while no
  queue can be full, but checks neither a fall while a queue could be full nor that the port closes at a full queue
  (verification report, sections 1.1 and 5).
- No timing simulation was run, and no transition-delay fault coverage. The stuck-at patterns leave the SRAM shadow
  (4.9% of the faults) to the memory BIST (verification report, section 6).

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
sign-off command's early checks on the placed layout, and the floorplan and scan check. It takes about six minutes.

    make layout           # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about two and a half minutes
    make signoff          # layout, the sign-off command's whole run and its two frame scan windows, then make checks
    make handoff          # after make signoff: the views above
    make check-handoff    # the views read back against the routed block
    make fault-coverage   # after make layout: stuck-at coverage and patterns of the final netlist, about 20 minutes

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere. Every
stage is redone when the content of its inputs changes. From a fresh clone, `make signoff` took 97 minutes on eight
threads while the release run shared the machine, with at most 13.7 GB in use on it (run 08).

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
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`runs/signoff.csv` is written by the sign-off command's `--record`.
