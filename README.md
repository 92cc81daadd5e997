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

<img src="runs/place_12slots.png" alt="placed layout, 12 slots" width="300">

Placed layout of run place-12-3 (commit e9fa9f9): the six staging macros in
two columns at the south flanking the hub, the page table in two facing pairs
under the north band, the response crossing in the north band, and the
keep-out at the middle of the south edge.

**Status: not signed off.** The flow in CI reaches detailed placement. A first
pass of the clock trees (`flow/cts.tcl`, run by hand at 16 slots) misses its
skew and insertion budget; routing, GDS and the full sign-off run are not
built yet.

## Targets and results

Bench and layout figures are from `make test` on a clean clone at commit
e9fa9f9 (12 slots): `signoff run signoff/isonoe_rpf.toml --only
lock,design,bench,coverage,mutants`, then run place-12-3 (`make place`), at SS
in 400g with ideal clocks. Clock tree figures are from run cts-16-1. Timing
figures rest on the kit's typical-only fakeram and fakeregfile views (derated
10%), so they are estimates.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench runs | 12 pass | 12 of 12 | met |
| Coverage, lines and branches | 90% | passes | met |
| Mutants, all and control draws | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | met at the default seed; 25 of 30 at seed 2 (tb/pending) |
| Setup at SS, 400g, placed | within about 5% of the period before the trees | -22.3 ps, TNS -0.54 ns (`ret_ready` to `retire.ret_data`) | within 5%; not met |
| Setup at SS, 200g and shift, placed | no worse than 400g | +84.5 ps and +425 ps, hold +10.8 ps (shift leaves the gated registers untimed in OpenSTA) | met before clock trees |
| Setup and hold, 3 modes, SS and FF, routed | slack >= 0 | not run | open |
| Outline | 1.4:1 | 207.09 x 289.98 um, 1.400:1 | met |
| Starting utilization | 53% | 53%, 55.6% after placement | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met (tests/check_floorplan.tcl) |
| Pin edges | per interface | 0 pins off their edge | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring | met |
| SLVT share | at most 35% of cells | 5.0% placed | met before clock trees |
| Placed cells | about 50,000 | 51,652 at 12 slots (57,733 at 16) | 12 slots chosen as nearest |
| Clock skew and insertion | 80 ps, 350 ps | clk_core 296 ps and 491 ps at SS, clk_host 64 and 345 (cts-16-1) | open |
| Static IR drop | 3% per rail | not run | open |
| Signal routing | M1 to M7 | no nets above M7 (placed) | routing open |
| Mode-switch simulation | no pulse < 0.555 ns, no lost line | bench run mode_switch passes; the script-measured simulation is not written | open |

## What is closed and what is open

Closed: the interface and specification, the design review table
(R1 to R16), the two Murphi models (`make model`, outside CI), the full RTL
with its reference model and twelve-run bench, the constraints for the three
modes, and the flow through detailed placement with scan stitched and placed
timing within 5% of the period at SS in 400g. The slot count is 12, the
value whose placement lands nearest 50,000 cells (51,652 against 57,733 at
16 slots).

Open: the last 22 ps of placed setup (`ret_ready` into the retire data
registers), clock trees within their budget (the first pass and its report
script are in `flow/cts.tcl` and `tests/clock_tree_report.tcl`), routing, GDS, the
hand-off views, the full sign-off run in every mode, the own scripts of
sign-off (scan shift simulation, four-state reset simulation, mode-switch
pulse measurement, SLVT share at the end), and RTL freeze. Known misses are
listed in `tb/pending`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` our simulation models of the kit macros |
| `tb/` | self-checking top-level testbench; `tb/pending` lists open bench items |
| `model/` | reference model (`rpf_ref_pkg.sv`) and the Murphi models |
| `constraints/` | one SDC per mode (400g, 200g, shift) and the shared part |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `mk/` | make fragments for the flow and the models |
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
threads. Other targets: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make report-modes` (placed timing in 200g and shift), `make cts` and `make check-clocks` (first pass, outside CI), `make bench`, `make model` (rumur, outside CI),
`tests/run_unit_tests.sh` (unit benches of the periphery).

`build/` holds every result and is rebuilt from the committed files; point
it at a cache folder if you like (`ln -s /var/cache/isonoe-build build`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and rumur (Debian's package), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
