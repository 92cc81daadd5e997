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

Routed and filled layout of run route-12-14 (commit 51dc68b), drawn from its DEF
by `flow/layout_image.py`: the six staging macros in two columns at the
south flanking the hub, the page table in the middle band, the eight
response crossing macros in the north band, the M8 and M9 supply straps over
everything, and the keep-out at the middle of the south edge.

## Where the block stands

**It is not signed off, and release 1.2 (commit ac97bf2, run route-12-13)
is still the last declared release.** Release 1.3 needs a `make signoff`
from an empty build folder at its commit that passes the signoff command,
and none has yet.

`make signoff` from an empty build folder at commit 51dc68b (run
route-12-14, a fresh clone beside the working checkout, 2 hours 4 minutes
with `make -j3` and `NUM_THREADS=12`) met the `clk_core` targets for the
first time: 337 ps of insertion and 60 ps of skew at SS in 400g (335 ps in
200g, 338 ps in shift; TT 275 and 52 ps, FF 243 and 48 ps), against
359 ps and 73 ps in release 1.2 (`runs/cts-12.rst`, attempt e). The signoff
command then failed one check: one register clock pin,
`response.rsp_data[17]`, had 71.4 ps of slew at TT against 60 ps, 68 um
from its leaf buffer (SIGNOFF FAIL, 27 passed, clocks failed). Commit
b46389b gives such a pin a buffer of its own beside it in the clock slew
stage. Run route-12-15 ran that stage and the final files at b46389b on
route-12-14's ECO database, and the signoff command's clocks, slack,
electrical and routing checks on the result: all four pass (clock pins 0
of 11,256 over 60 ps at TT, setup +14.5 ps, hold +8.8 ps). That is a
partial run on a reused database, so it is no sign-off.

The routed mode-switch run still fails its pulse check: every steady high
phase of `clk_fast` at the mux output is 554.6 ps at SS and 554.3 ps at FF,
against 555.5 ps. Every other own script passes on route-12-14, and each
bad input is rejected.

Since release 1.2 the tree below the mux places every H-tree root and node
at the centre of its sinks, takes out the tree builder's root buffer behind
each register tap, gives `scan_clk` the same pin buffer as `clk_fast`, and
trims on the first route 17 ps under the limit. Each mode and corner now has
a setup and a hold Liberty model (`doc/integration.rst`), checked against
the block at every output. The signoff command runs beside the own checks
in `make signoff`.

## Targets and results

Figures are from run route-12-14 at commit 51dc68b, unless a row names another
run. Timing rests on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so every timing figure is an estimate.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | 12 runs pass | 12 of 12 runs (19 of 19 items); gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.3%, mutants 90% (27 of 30) | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +14.6 ps (SS) | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +8.8 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 285 ps against 320 (SS) | met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 60 ps, 337 ps (extracted, 400g; 200g 335 ps, shift 338 ps); TT 52 and 275, FF 48 and 243 | met |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 67 ps, 295 ps; FF 47 and 206 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 71.4 ps at one pin of 11,256 in route-12-14; 0 pins over in route-12-15 (clock slew stage of b46389b on route-12-14's ECO database) | not met in route-12-14, met in route-12-15 |
| Static IR drop | 3% per rail | 1.66% VDD, 1.63% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.1% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 6.9% of cells | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,599 fills and 14,042 retire lines accounted | met (own check) |
| Mode-switch simulation, routed netlist with SDF on the mux path, SS and FF | as on the RTL | lines: 3,979 fills and 3,431 retire lines, none lost or duplicated. Pulses: steady high phases of `clk_fast` 554.6 ps (SS) and 554.3 ps (FF); no phase after the first reset shorter than these | lines met, pulses not met (own check) |
| Setup and hold Liberty models against the block's own timing | within 1% | setup models 0.77%, hold models 0.56% (12 inputs and all 1,247 clocked outputs, 3 modes, SS and FF) | met (own check) |
| Placed cells | about 50,000 | 52,041 placed, 60,517 at the end (macros not counted) | planned size; hold buffers on top |
| Power at TT, workload | reported | 149.7 mW | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## RTL freeze

The RTL is frozen at commit de9734a, the last commit that changed `rtl/`.
From there on an RTL change needs a reason from a report, a review or a
failing test. The frozen netlist at 53% starting utilization gives a die of
207.144 x 290.25 um (60,123.5 um2) and a core of 204.984 x 288.09 um. Since
the freeze, synthesis maps the clock mux onto NAND2 gates and a NAND3
(`runs/mode-switch-routed.rst`), which the RTL does not see.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model,
its twelve-run bench and the reset tests, the constraints of the three
modes, the flow from synthesis through placement, clock trees, a clock
trim between two routes, a scripted three-round ECO with a clock slew stage
after it, the final files, the GDS and the hand-off views with a setup and
a hold Liberty model for each mode and corner (`make views`, described in
`doc/integration.rst`), and the project's own checks (scan shift,
four-state reset, mode switch on the RTL and on the routed netlist, SLVT
share, clock skew and insertion, floorplan and routed layout, Liberty
models against the block by kind), each seen to fail on a bad input (`make
own-checks-bad`). In route-12-14 setup and hold close in every mode at SS,
TT and FF in the signoff command, the static drop is 1.66% on VDD and 1.63%
on VSS, the layout has no routing or DRC marker, and the `clk_core` and
`clk_host` trees meet their insertion and skew targets at every corner
(attempt e, after four attempts that missed).

Open:

- Release 1.3: a `make signoff` from an empty build folder at b46389b or
  later, which carries the clock slew stage's fix, has not been run. Its
  stages up to the ECO have the same inputs as route-12-14's.
- The pulse check of the routed mode-switch run (in `signoff/pending`):
  every steady high phase of `clk_fast` at the mux output is 0.9 ps (SS)
  and 1.2 ps (FF) short of 555.5 ps, from the remaining difference between
  the rising and falling delays of the mux path. No phase at a switch is
  shorter than the steady ones. Any such difference leaves one phase under
  the source's half period, and no choice of the kit's cell sizes for the
  mux path brought it under 0.5 ps at both corners.
- Two bench items in `signoff/pending` (a ring reset shorter than
  specified, and one mutant draw).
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
at commit 40e0bd5, with other runs sharing the machine. The full run, outside CI, is

    make signoff

which rebuilds every stage to GDS and the views, runs `signoff run
signoff/isonoe_rpf.toml` in every mode and corner, the clock tree report
and the floorplan check on the routed layout (`make check-clocks-final`,
`make check-floorplan-final`), the Liberty check and the own checks (`make
own-checks`, `make own-checks-bad`), the signoff command running beside
the own checks. From an empty build folder it took 2 hours 4 minutes with
`make -j3 signoff NUM_THREADS=12` and nothing else on the machine's 15
cores (route-12-14): 13 minutes to the clock trees, 25 and 23 for the
two routes, 14 for the ECO, 12 for the clock slew stage and 35 for the
final files, the views, the signoff command and the own checks. A run at another thread
count routes differently, so it does not repeat a run exactly. Stage targets: `make synth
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
