# Isonoe-RPF

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC. The host's CXL controller sends line reads, page
evictions and snoops. A read of a remote page takes one of 12 page slots,
fetches the page over the RDMA transport with the requested line first,
answers the read as soon as its line lands, and streams the finished page to
the NIC's DRAM controller, after which the page is local and reads of it are
redirected. The block is SystemVerilog, hardened flat as `isonoe_rpf` in
ASAP7 at 900 MHz (SS) with 18 SRAM macros, on our own Yosys and OpenROAD
flow driven by make.

<img src="runs/final_12slots.png" alt="routed layout, 12 slots" width="300">

Routed and filled layout of run route-12-18 (commit 29d892b), drawn from its DEF
by `flow/layout_image.py`: the six staging macros in two columns at the
south flanking the hub, the page table in the middle band, the eight
response crossing macros in the north band, the M8 and M9 supply straps over
everything, and the keep-out at the middle of the south edge.

## Where the block stands

**Release 1.4 is commit 29d892b, run route-12-18: SIGNOFF PASS from the
signoff command (28 checks passed), but not signed off, because two of the
project's own checks fail.** The run is one `make signoff` from an empty
build folder at that commit, uninterrupted and with the checkout unchanged.
The worst setup slack is +17.5 ps (SS, 400g) and the worst hold slack
+7.4 ps (FF). The own clock tree report fails on `clk_core` insertion at
SS, 358 ps against the specification's 350 ps (356 ps in 200g, 359 ps in
shift), and the routed mode-switch pulse check fails as in every release.
Both stand in `signoff/pending` with their cause. Release 1.3 (commit
08d01d2, run route-12-17) met the insertion target at 342 ps, with the RTL
before the change below.

The RTL now closes every port at the edge at which the logic behind it
enters reset. `get_valid`, `fill_ready` and `ret_valid` fall at the
`clk_core` edge at which the core enters reset, and `ring_out_valid` at the
`clk_ring` edge at which the ring reset takes effect (*Isonoe-RPF
interfaces*, Resets; design review R21 and R22). The bench runs
`core_reset_transport` and `ring_reset_port` fail on the RTL before commits
1a56d35 and 2746d71 and pass now, and the whole bench passes at 12, 16 and
20 slots.

The flow at the head of the tree differs from release 1.4 in the clock
tree stage, the clock trim and the ECO (commits 9d029ac, 6fcf5c5 and
bf4067a). The tree builder moves every clock gate to the centre of the
registers that it drives, so the tree stage now moves the gates there
before their taps are chosen, and the gate H-tree takes the shortest way to
them (*Isonoe-RPF specification*, Clock trees). Run route-12-19, a `make
signoff` at 9d029ac, stopped in the third ECO round on an OpenROAD error
(RSZ-0074), so it has no final layout and no sign-off. From bf4067a the
ECO reports that error and goes on, which was tried by hand on the run's
database through the third round. On its final route,
before the ECO, the clock tree report passes in every mode and corner, with
`clk_core` at 346 ps in 400g and 348 ps in shift at SS and 75 ps of skew
(356 ps and 79 ps on route-12-18's final route). A release with these
changes needs a new `make signoff` from an empty build folder
(`runs/route-12-full.rst`).

## Targets and results

Figures are from run route-12-18 at commit 29d892b, unless a row names another
run. Timing rests on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so every timing figure is an estimate.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | every run passes | 12 runs of 16 tests (19 of 19 items); gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.3%, mutants 93% (28 of 30) and 95% in control (19 of 20) | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +17.5 ps (SS, 400g); 200g +39.5 ps, shift +417.8 ps | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +7.4 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 302.2 ps against 320 (SS) | met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 80 ps, 358 ps (extracted, 400g; 200g 356 ps, shift 359 ps); TT 71 and 295, FF 68 and 263 | insertion not met at SS (own check; 342 ps in route-12-17) |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 50 ps, 302 ps; FF 34 and 212 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 0 of 11,262 pins over, worst 29.0 ps | met |
| Static IR drop | 3% per rail | 1.58% VDD, 1.73% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.1% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,845 or fewer core, 2 x 912 or fewer host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 7.4% of cells | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,663 fills and 14,106 retire lines accounted | met (own check) |
| Mode-switch simulation, routed netlist with SDF on the mux path, SS and FF | as on the RTL | lines: 3,979 fills and 3,431 retire lines, none lost or duplicated. Pulses: steady high phases of `clk_fast` 554.8 ps (SS) and 554.4 ps (FF); no phase after the first reset shorter than these | lines met, pulses not met (own check) |
| Setup and hold Liberty models against the block's own timing | within 1% | setup models 0.87%, hold models 0.63% (12 inputs and all 1,247 clocked outputs, 3 modes, SS and FF) | met (own check) |
| Placed cells | about 50,000 | 52,236 placed, 59,985 at the end (macros not counted) | planned size; hold buffers on top |
| Power at TT, workload | reported | 149.8 mW | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## RTL freeze

The RTL was frozen at commit de9734a. Commit ff7ebcb changed it after the
freeze to mend two defects of the held queue and the core reset (design
review R19 and R20), and commits 1a56d35 and 2746d71 close the core ports
and the ring output at the edge at which their reset takes effect (R21 and
R22). The layout is built again from that RTL, with the whole bench passing
at 12, 16 and 20 slots. The netlist at 53% starting utilization gives a die
of 207.14 x 290.25 um and a core of 204.98 x 288.09 um. Since the freeze,
synthesis maps the clock mux onto NAND2 gates and a NAND3
(`runs/mode-switch-routed.rst`), which the RTL does not see.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model,
its bench of sixteen tests in twelve runs and the reset tests, the
constraints of the three modes, the flow from synthesis through placement,
clock trees, a clock trim between two routes, a scripted ECO of up to five
rounds with a clock slew stage after it, the final files, the GDS and the
hand-off views with a setup and a hold Liberty model for each mode and
corner (`make views`, described in `doc/integration.rst`), and the
project's own checks (scan shift, four-state reset, mode switch on the RTL
and on the routed netlist, SLVT share, clock skew and insertion, floorplan
and routed layout, Liberty models against the block by kind), each seen to
fail on a bad input (`make own-checks-bad`). In route-12-18 the signoff
command passes: setup and hold close in every mode at SS, TT and FF, the
static drop is 1.58% on VDD and 1.73% on VSS, the layout has no routing or
DRC marker, and `clk_host` meets its insertion and skew targets at every
corner.

Open:

- `clk_core` insertion at SS on the routed layout of release 1.4 (in
  `signoff/pending`): 358 ps in 400g, 356 ps in 200g and 359 ps in shift
  against 350 ps, with 80 ps of skew. With the tree stage of 9d029ac the
  final route of route-12-19 gives 346 ps in 400g and 348 ps in shift
  before the ECO, and 6fcf5c5 lowers the trim ceiling to leave more margin,
  but no layout with them has been finished.
  The north gate H-tree root of that tree drives 77 fF, 112% of its load
  limit, which the tree stage reports.
- The pulse check of the routed mode-switch run (in `signoff/pending`):
  every steady high phase of `clk_fast` at the mux output is 0.7 ps (SS)
  and 1.1 ps (FF) short of 555.5 ps, from the remaining difference between
  the rising and falling delays of the mux path. No phase at a switch is
  shorter than the steady ones. Any such difference leaves one phase under
  the source's half period, and no choice of the kit's cell sizes for the
  mux path brought it under 0.5 ps at both corners.
- Two bench items in `signoff/pending` (a ring reset shorter than
  specified, and the seed-2 mutant draw, 24 of 30).
- The `ret_ready` to `retire.ret_data` path still needs the ECO's fourth
  round, which moves the cells of failing paths. Its move rule does not
  count the load that a longer output net puts on the moved cell, so it can
  make a path worse before the fifth round repairs it (route-12-17).
  Placement at twelve threads did not repeat between route-12-16 and
  route-12-17.
- The bench runs on Verilator 5.046, whose variable-lifetime optimization
  folded two counters of the `ring_reset_port` test to their starting
  values when a check followed the loop that counts them. The check was
  moved after the ring accesses that follow. Whether other checks of the
  bench are folded the same way was not examined.
- The register taps of `clk_core` drive their trees without the spaced
  routing rule of the H-tree, because with it the global route detoured
  (`runs/cts-12.rst`). The three west margin taps are the most crowded;
  a spaced rule on the other taps was not tried.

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
| `tests/` | CI checks, the floorplan check, own checks, unit benches, test cases |
| `runs/` | run table and run records |

## Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/isonoe_rpf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (`make
place`), the early sign-off on the placed database and the floorplan check,
and ends with a line `N passed, M failed`. It took 17 minutes on four threads
at commit 2746d71. The full run, outside CI, is

    make signoff

which rebuilds every stage to GDS and the views, runs `signoff run
signoff/isonoe_rpf.toml` in every mode and corner, the clock tree report
and the floorplan check on the routed layout (`make check-clocks-final`,
`make check-floorplan-final`), the Liberty check and the own checks (`make
own-checks`, `make own-checks-bad`), the signoff command running beside
the own checks. From an empty build folder route-12-18 took 3 hours 56
minutes with `make -j3 signoff NUM_THREADS=12` on the machine's 15 cores:
16 minutes to the clock trees, 37 and 60 for the two routes (the second
needed 40 iterations of the detailed router), 68 for the five ECO rounds,
13 for the clock slew stage and the final files, and 40 for the views, the
signoff command and the own checks. route-12-14, with three ECO rounds and
a quicker route, took 2 hours 4 minutes. A run
at another thread count routes differently, so it does not repeat a run
exactly. Even at twelve threads, route-12-16 and route-12-17 placed two of
51,498 cells with another mirroring, so the stages after placement differ
between them. Stage targets: `make synth
floorplan place cts-tree cts route eco final gds views` (`route` runs the first route, the clock trim and the final route), with `make
check-floorplan`, `make check-tree`, `make check-clocks`, `make report-hold`
and `make report-modes` to judge a stage. Also `make model` (rumur), `make
bench` and `tests/run_unit_tests.sh` (unit benches of the periphery).

`build/` holds every result and is rebuilt from the committed files. Point
it at a cache folder if you like (`ln -s /var/cache/isonoe-build build`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and rumur (Debian's package), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
