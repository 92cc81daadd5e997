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

Routed and filled layout of run route-12-17 (commit 08d01d2), drawn from its DEF
by `flow/layout_image.py`: the six staging macros in two columns at the
south flanking the hub, the page table in the middle band, the eight
response crossing macros in the north band, the M8 and M9 supply straps over
everything, and the keep-out at the middle of the south edge.

## Where the block stands

**Release 1.3 is commit 08d01d2, run route-12-17: SIGNOFF PASS from the
signoff command (28 checks passed), with the repaired RTL of ff7ebcb.** The
worst setup slack is +0.2 ps (SS, 400g) and the worst hold slack +4.7 ps
(FF). Of the own checks only the routed mode-switch pulse check fails, as
in every release (`signoff/pending`). The run began with `make signoff` in
an empty build folder at db63971. Its checkout was moved to 5072f9e,
e3f33a6 and 08d01d2 before the stages that those commits change had begun,
and after its third ECO round stopped on a tool error (mended by 08d01d2)
make ran the ECO stage and everything after it again in the same folder
(`runs/route-12-full.rst`). No single uninterrupted run at 08d01d2 has been
made.

Commit ff7ebcb mends two defects found in the frozen RTL (rows R19 and R20
of `doc/design_review.rst`). A freed entry of the held queue kept its row
of the age matrix, so a new operation that reused the entry while its
page's older entry was being replayed was taken for an older one, and the
two entries held each other back for good. And the host request and snoop
ports stayed open for two `clk_host` edges after the core reset had taken
effect, so transfers taken there were lost. The core reset is now entered
in step with the host side (`rpf_core_reset`): the ports close at the
third `clk_host` edge after `rst_core_n` falls, and the core enters reset
only after that (*Isonoe-RPF interfaces*, Resets). The bench runs
`held_reuse` and `core_reset_ports` fail on the old RTL and pass on the new
one, and the whole bench passes at 12, 16 and 20 slots.

The first layout of the repaired RTL (route-12-16, ff7ebcb) missed setup
by 19.0 ps on `ret_ready` to `retire.ret_data`, whose gates the placer put
in the hub, and one pin's slew on a detoured route. The ECO now has two
more rounds: the fourth moves the cells of failing paths off their detour,
and the fifth repairs again and buffers any routed wire over the slew
limit. In route-12-17 the fourth round moved weak gates away from their
other loads and made the path worse (-149.6 ps) before the fifth mended
it, so the margin is thin and the move rule still has a known fault
(`runs/route-12-full.rst`).

## Targets and results

Figures are from run route-12-17 at commit 08d01d2, unless a row names another
run. Timing rests on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so every timing figure is an estimate.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | every run passes | 12 runs of 14 tests (19 of 19 items); gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.3%, mutants 93% (28 of 30) and 95% in control (19 of 20) | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +0.2 ps (SS, 400g); 200g +43.9 ps, shift +373 ps | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +4.7 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 292.5 ps against 320 (SS) | met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 64 ps, 342 ps (extracted, 400g; 200g 340 ps, shift 344 ps); TT 52 and 276, FF 47 and 242 | met |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 58 ps, 306 ps; FF 38 and 211 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 0 of 11,262 pins over, worst 40.6 ps | met |
| Static IR drop | 3% per rail | 1.44% VDD, 1.71% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.04 x 289.98 um | met |
| Starting utilization | 53% | 53%, 57.0% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,845 or fewer core, 2 x 912 or fewer host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 7.0% of cells | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,663 fills and 14,106 retire lines accounted | met (own check) |
| Mode-switch simulation, routed netlist with SDF on the mux path, SS and FF | as on the RTL | lines: 3,979 fills and 3,431 retire lines, none lost or duplicated. Pulses: steady high phases of `clk_fast` 554.8 ps (SS) and 554.4 ps (FF); no phase after the first reset shorter than these | lines met, pulses not met (own check) |
| Setup and hold Liberty models against the block's own timing | within 1% | setup models 0.79%, hold models 0.58% (12 inputs and all 1,247 clocked outputs, 3 modes, SS and FF) | met (own check) |
| Placed cells | about 50,000 | 51,498 placed, 58,933 at the end (macros not counted) | planned size; hold buffers on top |
| Power at TT, workload | reported | 149.3 mW | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## RTL freeze

The RTL was frozen at commit de9734a. Commit ff7ebcb changed it after the
freeze to mend the two defects above (design review R19 and R20), and the
layout is built again from that RTL, with the whole bench passing at 12,
16 and 20 slots. The netlist at 53% starting utilization gives a die of
207.036 x 289.98 um and a core of 204.876 x 287.82 um. Since the freeze,
synthesis maps the clock mux onto NAND2 gates and a NAND3
(`runs/mode-switch-routed.rst`), which the RTL does not see.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model,
its bench of fourteen tests in twelve runs and the reset tests, the
constraints of the three modes, the flow from synthesis through placement,
clock trees, a clock trim between two routes, a scripted ECO of up to five
rounds with a clock slew stage after it, the final files, the GDS and the
hand-off views with a setup and a hold Liberty model for each mode and
corner (`make views`, described in `doc/integration.rst`), and the
project's own checks (scan shift, four-state reset, mode switch on the RTL
and on the routed netlist, SLVT share, clock skew and insertion, floorplan
and routed layout, Liberty models against the block by kind), each seen to
fail on a bad input (`make own-checks-bad`). In route-12-17 the signoff
command passes: setup and hold close in every mode at SS, TT and FF, the
static drop is 1.44% on VDD and 1.71% on VSS, the layout has no routing or
DRC marker, and the `clk_core` and `clk_host` trees meet their insertion
and skew targets at every corner.

Open:

- The pulse check of the routed mode-switch run (in `signoff/pending`):
  every steady high phase of `clk_fast` at the mux output is 0.7 ps (SS)
  and 1.1 ps (FF) short of 555.5 ps, from the remaining difference between
  the rising and falling delays of the mux path. No phase at a switch is
  shorter than the steady ones. Any such difference leaves one phase under
  the source's half period, and no choice of the kit's cell sizes for the
  mux path brought it under 0.5 ps at both corners.
- Two bench items in `signoff/pending` (a ring reset shorter than
  specified, and the seed-2 mutant draw, 24 of 30).
- The fourth ECO round's move rule does not count the load that a longer
  output net puts on the moved cell, and route-12-17 closed setup by
  0.2 ps only after the fifth round had sized those cells up. Placement at
  twelve threads did not repeat between route-12-16 and route-12-17.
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
cores (route-12-14, three ECO rounds): 13 minutes to the clock trees, 25
and 23 for the two routes, 14 for the ECO, 12 for the clock slew stage and
35 for the final files, the views, the signoff command and the own checks.
The fourth and fifth ECO rounds add about 30 minutes when they run. A run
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
