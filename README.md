# Isonoe-RPF

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC. The host's CXL controller sends line reads, page
evictions and snoops; a read of a remote page takes one of 12 page slots,
fetches the page over the RDMA transport with the requested line first,
answers the read as soon as its line lands, and streams the finished page to
the NIC's DRAM controller, after which the page is local and reads of it are
redirected. The block is SystemVerilog, hardened flat as `isonoe_rpf` in
ASAP7 at 900 MHz (SS) with 18 SRAM macros, on our own Yosys and OpenROAD
flow driven by make.

<img src="runs/final_12slots.png" alt="routed layout, 12 slots" width="300">

Routed and filled layout of run route-12-4 (commit 3675b33), drawn from its
DEF by `flow/layout_image.py`: the six staging
macros in two columns at the south flanking the hub, the page table in the
middle band, the eight response crossing macros in the north band, the M8
and M9 supply straps over everything, and the keep-out at the middle of the
south edge.

**Status: not signed off.** `make signoff` has run from a fresh checkout at
commit 3675b33 (run route-12-4) to its verdict, SIGNOFF FAIL. Every item of
every check that ran passed except the slew limit at three scan enable pins
(346.7 ps against 320). The lock check was not applicable in that clone,
which had no locked limits beside it, and passes in the working checkout. The routing, ir, slack and clocks checks failed only on
pending rows that had nothing left under them; those rows have been removed
since, and no run has read the new list yet. The project's own clock tree
check still misses the `clk_core` budget of 80 ps skew and 350 ps
insertion.

## Targets and results

Figures are from run route-12-4: `make signoff NUM_THREADS=7` in a fresh
clone at commit 3675b33, which rebuilt every stage from synthesis and ran
`signoff run signoff/isonoe_rpf.toml` (signoff-12-4; that run was not
recorded in `runs/signoff.csv`, whose last row is signoff-12-2),
`make check-clocks-final` and `make own-checks`. Timing
figures rest on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so they are estimates.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | 12 runs pass | 12 of 12; gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.1%, mutants 90% | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +9.0 ps (SS, 400g) | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +3.2 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 3 pins over the 320 ps slew limit (346.7 ps at SS), the scan enable of the host reset synchronizer | not met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 117 ps, 398 ps (extracted); FF 91 and 296 | not met |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 66 ps, 309 ps; FF 45 and 220 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 35.4 ps | met |
| Static IR drop | 3% per rail | 1.93% VDD, 1.44% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.8% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 6.8% (4,491 of 65,803) | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,599 fills and 14,042 retire lines accounted | met on RTL (own check); routed netlist not simulated |
| Placed cells | about 50,000 | 52,002 placed, 65,803 at the end (9,827 hold buffers after the trees) | planned size; hold buffers on top |
| Power at TT, workload | reported | 151.1 mW (macros 128.0 mW) | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## RTL freeze

The RTL is frozen at commit de9734a, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review or a
failing test, and the README names it. The frozen netlist at 53% starting
utilization gives a die of 207.144 x 290.25 um (60,123.5 um2) and a core of
204.984 x 288.09 um.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model
and twelve-run bench, the constraints of the three modes, the flow from
synthesis through placement, clock trees, routing, a scripted two-round ECO,
the final files, the GDS and the hand-off views, and the project's own
checks (scan shift, four-state reset, mode-switch pulses and lines, SLVT
share, clock skew and insertion), each seen to fail on a bad input (`make
own-checks-bad`). Setup and hold close in every mode at SS, TT and FF, the
static drop is under 2%, and the layout has no routing or DRC marker.

Open, each in `signoff/pending` with its figure:

- The slew at the three scan enable pins of the host reset synchronizer.
  The tree stage moves those flops into the north band, and their `scan_en`
  net still runs from the south edge; a buffer beside them is the fix.
- The `clk_core` tree, whose insertion is about 50 ps over its budget
  because the mux sits at the south edge and the farthest registers are
  about 390 um of wire away (`runs/cts-12.rst`). It ends at 398 ps of
  insertion and 117 ps of skew at SS.
- Two bench items (a ring reset shorter than specified, and one mutant draw).

The second ECO round (commit 4366555) came after route-12-4 started. It was
run by hand on route-12-4's routed database (`runs/route-12-full.rst`): it
changed 36 cells, and the signoff command on the result (signoff-12-5) gave
setup +16.5 ps, hold +3.2 ps and the same three slew pins. A `make signoff`
at the current commit has not yet run end to end. The
mode-switch simulation has not been run on the routed netlist with delays.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` our simulation models of the kit macros |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model (`rpf_ref_pkg.sv`) and the Murphi models |
| `constraints/` | one SDC per mode (400g, 200g, shift) and the shared part |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `mk/` | make fragments for the flow, sign-off, own checks and models |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interfaces, design review, integration notes, flow, models |
| `tests/` | CI checks, the floorplan check, unit benches, test cases |
| `runs/` | run table and run records |

## Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/isonoe_rpf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (`make
place`), the early sign-off on the placed database and the floorplan check,
and ends with a line `N passed, M failed`. It takes about 16 minutes on four
threads. The full run, outside CI, is

    make signoff

which rebuilds every stage to GDS and the views, runs `signoff run
signoff/isonoe_rpf.toml` in every mode and corner, the clock tree report on
the routed layout (`make check-clocks-final`) and the own checks (`make
own-checks`). It took 2 hours 32 minutes on seven threads (route-12-4). Stage targets:
`make synth floorplan place cts-tree cts route eco final gds views`, with
`make check-floorplan`, `make check-tree`, `make check-clocks` and
`make report-modes` to judge a stage. Also `make own-checks-bad`, `make
model` (rumur), `make bench` and `tests/run_unit_tests.sh` (unit benches of
the periphery).

`build/` holds every result and is rebuilt from the committed files; point
it at a cache folder if you like (`ln -s /var/cache/isonoe-build build`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and rumur (Debian's package), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
