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

Routed and filled layout of run route-12-12 (commit 1b2c7a6), drawn from its DEF
by `flow/layout_image.py`: the six staging macros in two columns at the
south flanking the hub, the page table in the middle band, the eight
response crossing macros in the north band, the M8 and M9 supply straps over
everything, and the keep-out at the middle of the south edge.

## Release 1.1

Release 1.1 is commit 1b2c7a6. **It is not signed off.** `make signoff` at
that commit (run route-12-12) got SIGNOFF PASS from the signoff command (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), but two of the project's own checks fail on targets that the
command does not measure:

- `make check-clocks-final`: the `clk_core` tree has 392 ps of insertion
  and 96 ps of skew at SS, against 350 and 80 ps (FF: 284 and 78 ps, which
  pass). Release 1.0 had 409 and 143 ps.
- `make check-mode-switch-routed`: the lines, periods and switches pass, and
  the pulse check fails. Every steady high phase of `clk_fast` at the mux
  output is 554.6 ps at SS and 554.4 ps at FF, against 555.5 ps.

Every other own script passes: the floorplan and scan checks on the routed
layout, the Liberty check, the four-state reset, the mode switch on the RTL,
the scan shift and the SLVT share, and each bad input is rejected.

Since release 1.0 (commit 1667c3a, run route-12-8, also SIGNOFF PASS) the
clock nets route on M6 and M7, the tree is balanced from the trunk, the
clock-gate taps drive their gates directly, and an ECO stage resizes the
driver of any clock pin over 55 ps at TT. The run was made in a clone
beside the working checkout, so that the lock check applies. Its build
folder held the stages of run route-12-11 (commit 2a4a508) up to the ECO
rounds, whose inputs are unchanged since, and make ran the clock slew ECO,
the final files, the GDS and the views, the signoff command and the own
checks (`runs/route-12-full.rst`).

## Targets and results

Figures are from run route-12-12 at commit 1b2c7a6, unless a row names another
run. Timing rests on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so every timing figure is an estimate.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | 12 runs pass | 12 of 12 runs (19 of 19 items); gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.3%, mutants 90% (27 of 30) | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +9.6 ps (SS, 400g) | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +6.0 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 282.9 ps against 320 (SS) | met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 96 ps, 392 ps (extracted, 400g); FF 78 and 284 | not met at SS |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 68 ps, 294 ps; FF 47 and 206 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 53.6 ps | met |
| Static IR drop | 3% per rail | 1.65% VDD, 1.62% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.1% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 7.3% of cells | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,599 fills and 14,042 retire lines accounted | met (own check) |
| Mode-switch simulation, routed netlist with SDF on the mux path, SS and FF | as on the RTL | lines: 3,979 fills and 3,431 retire lines, none lost or duplicated. Pulses: steady high phases of `clk_fast` 554.6 ps (SS) and 554.4 ps (FF); no phase after the first reset shorter than these | lines met, pulses not met (own check) |
| Liberty models against the block's own timing | within 1% | worst 0.63% (25 ports, 3 modes, SS and FF) | met (own check) |
| Placed cells | about 50,000 | 52,041 placed, 60,300 at the end (4,858 hold buffers) | planned size; hold buffers on top |
| Power at TT, workload | reported | 150.0 mW (macros 128.0 mW) | reported |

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
modes, the flow from synthesis through placement, clock trees, routing and
a scripted three-round ECO with a clock slew stage after it, the final files, the GDS and the hand-off views
(`make views`, described in `doc/integration.rst`), and the project's own
checks (scan shift, four-state reset, mode switch on the RTL and on the
routed netlist, SLVT share, clock skew and insertion, floorplan and routed
layout, Liberty models against the block), each seen to fail on a bad input
(`make own-checks-bad`). Setup and hold close in every mode at SS, TT and FF
in the signoff command, the static drop is 1.65% on VDD and 1.62% on VSS, and
the layout has no routing or DRC marker.

Open, each in `signoff/pending` with its figure:

- The `clk_core` tree at SS (`runs/cts-12.rst`), after three attempts.
  Wire: double spacing, then clock nets on M6 and M7 alone, took release
  1.0's tree from 409 to 390 ps. Levels: gate taps that drive their clock
  gates directly, with the leaves balanced from the trunk, give 392 ps and
  96 ps routed (362 and 62 ps at the tree stage, whose estimate reads low).
  A landscape outline was reviewed (`doc/design_review.rst`, L1 to L6) and
  built to the tree stage, where it reached 347 ps and 71 ps but cost 83 ps
  of placed setup on the fill and `ret_ready` paths, so it was not routed.
  A skew repair in the routed ECO reached 73 ps in a trial and is not in
  the flow yet.
- The pulse check of the routed mode-switch run: every steady high phase of
  `clk_fast` at the mux output is 0.9 ps (SS) and 1.1 ps (FF) short of
  555.5 ps, from the remaining difference between the rising and falling
  delays of the mux path. No phase at a switch is shorter than the steady
  ones. Any such difference leaves one phase under the source's half
  period, and no choice of the kit's cell sizes for the mux path brought it
  under 0.5 ps at both corners.
- Two bench items (a ring reset shorter than specified, and one mutant
  draw).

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
own-checks`, `make own-checks-bad`). From an empty build folder it took
3 hours 3 minutes, with other runs sharing the machine, on eight threads (route-12-7). Stage targets: `make synth
floorplan place cts-tree cts route eco final gds views`, with `make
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
