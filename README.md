# Serow-RUE

Serow-RUE (level `serow_rue`) is the histogram and range-unwrapping slice of a SPAD lidar receiver. It counts
photon events from the TDC arbiter into twelve histograms (four macropixels at three interleaved laser periods),
filters each histogram with an 8-tap circular pulse-shape filter at frame end, picks the four largest peaks, and
resolves range from the residues of the peaks across the three periods. It sends two results per macropixel and
frame to the point-cloud packer. It is one flat block in IHP SG13G2 at 133.3 MHz, with 38,094 cells and twelve
256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist).

![Routed layout](doc/figures/layout.png)

The picture shows the routed block (2,687.52 x 1,375.92 um): two columns of six SRAMs facing their channels, the
filter lanes, peak pickers and pairing unit in the spine, events entering on the west edge and results leaving on
the east edge.

## Targets and results

The table gives each target of the specification against its measured value, with the run and commit that made the
figure. Run 05 is the whole sign-off run at commit `2dcf1c2`, recorded in `runs/05_signoff_pass.rst`; bench,
coverage and mutant figures come from the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | >= 0 | +0.518 ns | 05 |
| Hold slack, func and shift, slow and fast | >= 0 | +0.105 ns (fast) | 05 |
| Static IR drop per rail at peak-load power | <= 1.6% (2% at 1.25 times) | VSS 2.03 mV (0.17%), VDD 1.51 mV (0.13%) | 05 |
| IR drop at every clock-tree buffer at peak-load power | <= 1.2% (1.5% at 1.25 times) | 1.53 mV (0.13%) | 05, check-clock-ir |
| Peak-load power (workload window) | sets the IR check | 26.46 mW, SRAMs 15.15 mW (estimate) | 05, peak-figures |
| Scan, clear, BIST, random and saturate power against the peak load | <= 100% | 106% (107% over noise), fails; 84%, 79%, 58%, 79% | 05, check-modes-power at `d897c72` |
| Latency, last histogram read to result at the east edge | <= 21 cycles | 19 cycles | 05 |
| Throughput, spread over all banks | >= 1,000 events per 1,000 cycles | 1,000 | 05, run workload |
| Throughput, one bank | >= 500 events per 1,000 cycles | 520 | 05, run saturate |
| Cells | about 32,000, ceiling 64,000 | 38,094 (LANES = 2) | 01, `ebbc6cb` |
| Utilization at placement after scan insertion | 54% | 53.9% floorplan, 55.1% placed | 05, check-floorplan |
| Coverage, lines and branches | >= 90% | 99.5% and 99.1% | 05 |
| Mutants caught, all and control | >= 85% and >= 70% | 90% and 80% (second draw 86.7% and 90%) | 05; second draw at `8e8d22a` |
| Scan shift through all eight chains | every bit | 2,049 bits, 8 chains of 900 or 901 | 05, check-scan |
| Control outputs known after reset, four states | none unknown | none unknown | 05, check-xprop |
| DRC and LVS | no marker | 0 markers, LVS clean | 05 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 05 |

## Status

The RTL is frozen at commit `ebbc6cb` with `LANES = 2`, and the outline is fixed (core 2,627.04 x 1,315.44 um,
die 2,687.52 x 1,375.92 um, taps in section 16.1 of the specification). Closed: the full-size RTL, its testbench,
coverage and mutants in CI, the layout to GDS with scan, clock tree, routing and ECO stage, timing in both modes at
both corners, static IR drop, DRC and LVS, and the design checks that the command does not make, but for the power
of the frame scans. The sign-off command gives SIGNOFF PASS (run 05).

Open, each listed in `signoff/pending` or in the verification report:

- The SRAM clock pins lead the registers by 0.58 to 0.66 ns at the slow corner, short of the planned 0.7 ns; hold
  into the SRAMs is met.
- Priced as the sign-off command prices the peak load, the frame scan over noise draws 28.13 mW, 107% of the peak
  load's 26.25 mW, so `make check-modes-power` fails. The lanes, pickers and read mux, busy only in the scan, raise
  the registers and the clock tree. The scan is 86% of the 1.25 times the peak load at which the IR check is made,
  but no IR solve at its load was run. The clear and the BIST load two SRAMs at about seven times their peak-load
  current, a case that no IR solve covers. No ATPG was run.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow through global
placement with its own constraint, macro and supply checks, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed layout, and the floorplan and scan check. It takes about six minutes.

    make layout      # synthesis to GDS: build/serow_rue/final.{def,v,gds}, about three minutes
    make signoff     # layout, the sign-off command's whole run, then the design checks (make checks)
    make handoff     # after make signoff: LEF, slow and fast Liberty and SPEF, netlist, GDS and SDCs

`build/` is a link to a folder under `/var/cache` on the development machine and a plain folder elsewhere. Every
stage is redone when the content of its inputs changes.

## Required tools

- `signoff`, the sign-off command, version 1.6d. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in
  [tools/README.rst](tools/README.rst). Every file that names them lives in `tools/`.
- OpenROAD (pictures), KLayout (GDS merge), Verilator and Python 3 with matplotlib (IR maps).
- The IHP SG13G2 kit under `$PDK_ROOT` and the flow's platform views under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, in the order of `rtl/files.f` |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `scripts/` | Design checks beyond the sign-off command |
| `signoff/` | Sign-off configuration, the locked limits and the open items (`pending`) |
| `doc/` | Specification, interface, design review, verification report and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool command lines, synthesis script, hooks and their versions |

`make handoff` collects the hand-off views in `build/serow_rue/handoff/`: GDS, netlist, block LEF, Liberty and SPEF
of the slow and fast corners, and the SDC of each mode. The peak-load activity is that of the bench run `workload`
in the window it prints, as the sign-off command's power check records it under `build/signoff/serow_rue/`. The IR
maps per rail are in `doc/figures/`, and the record of their hot spots in section 14.6 of the specification.
`runs/signoff.csv` is written by the sign-off command's `--record`.
