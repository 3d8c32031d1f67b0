# Topminnow-ATU

Topminnow-ATU is the typed atomic compare-exchange unit that sits beside one L2 slice of a GPU
memory partition. It executes 64-bit and packed-format image atomics (compare-exchange,
exchange, add, min, max, and, or, xor on R64UI, R32UI/SI/F, RG16F/RGBA16F and RGBA8
UNORM/SNORM) at the memory side, from a 16 KB two-way line store, in four lanes, with a fixed
hit latency of 7 cycles and one request every two cycles. It is one flat block, `atu`, in
ASAP7 at 900 MHz, with about 50,000 cells, 13 SRAM macros, full scan, MBIST and an IEEE 1149.1
TAP.

<img src="runs/atu_layout.png" width="480" alt="Routed layout of atu: four bank columns, tag and queue macros in the west band">

## Targets and results

Release 1.1 is the base layout with spare cells and its metal revision, which changes the IDCODE
version from 1 to 2 by rewiring spare cells only. Figures come from the release 1.1 run,
`make signoff` on a fresh clone of commit ff4b10c (both layouts, both sign-off runs and the own
checks on each), unless a row names another source. Limits are the specification's. Where the
two layouts differ, the revision's figure follows the base's.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) in `func` and `mbist`, 100 MHz in `shift` | met | sign-off timing |
| Setup, every mode, SS 0.63 V 100 °C and FF | ≥ 0 with 5% OCV, 33 ps uncertainty | +40.1 ps, revision +40.1 ps | sign-off `slack` |
| Hold, every mode, SS and FF | ≥ 0 with 8 ps uncertainty | +2.8 ps, revision +2.8 ps | sign-off `slack` |
| Port budgets | request 555 ps, response 500 ps, L2 445 ps, AXI 1,000 of 2,222 ps, TAP 16 ns | constrained as stated, met | sign-off `sdc`, `slack` |
| Hit latency | ≤ 11 cycles, fixed | 7 cycles in every run, spread 0 | testbench, all runs |
| Throughput on hits | ≤ 2.0 cycles per request | 2.0 | testbench `workload` run |
| Cells | about 50,000 | 49,845 after synthesis (revision 49,824) | sign-off `size` |
| SLVT share | ≤ 28% of instances | 3.21% | `make signoff-own` |
| Utilization | 53% | 50.8% of the final layout, 51.0% with the spare cells | `make signoff-own`, sign-off `placement` |
| Spare cells | none | 585 in 45 islands, 1.0% of the instances, 65 µm² | `make signoff-own` |
| Static IR drop | ≤ 3% at 1.25 × workload power, so 2.4% at the workload | 1.77% on VDD, 1.81% on VSS | sign-off `ir` |
| Scan | 16 chains within 2%, a lockup latch at every clock change | 16 chains of 600 flops, 1 lockup latch at the one change | `make signoff-own` |
| Macro clock arrival (design review DR-14) | within 30 ps of their flops | within 19.5 ps at SS and FF | `make signoff-own` |
| MBIST proof on the final netlist | every macro passes clean; each stuck bit flags its macro | clean run passes all 13 macros; each of 13 stuck bits flagged alone, on both layouts | `make signoff-own`, `make eco-own` |
| Scan capture on the final netlist | none | 115,200 captured bits equal to the pre-scan logic's next state, 12 patterns, on both layouts | `make signoff-own`, `make eco-own` |
| Metal revision | only metal changes; M8, M9 and their vias kept | 0 cells added, removed, moved or resized; 28 nets rerouted on M1 to M6 | revision's sign-off `frozen`, `goals` |
| Revision against its RTL | proved equal | equal | `make equiv-eco`, revision's sign-off `equiv`, `rtl` |
| DRC, LVS | clean | pass, on both layouts | sign-off `drc`, `lvs` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.9%, 99.3% | sign-off `coverage` |
| Workload power | none | 82.0 mW, macros at the specification's figures plus their Liberty power | sign-off `power` |
| Hold cells | none | 2,342 (162.4 µm²) | flow reports, runs/spare_cells.rst |

## Status

RTL freeze is declared at commit a7c2285, and no RTL file has changed since. The metal
revision's RTL is the base's with `eco/idcode_v2.patch` applied by make to a copy.
The outline is frozen with it, a core of 207.414 × 138.240 µm in a die of 209.574 × 140.400 µm
(29,424 µm², within the specification's goal of 29,425 µm²).

Sign-off of release 1.1: `make signoff SIGNOFF_ARGS="-j 8 --release"` on a fresh clone of
commit ff4b10c rebuilt both layouts from the sources in 5,972 s, each DEF byte for byte equal to
the working build's, and gave **SIGNOFF PASS** with the release bars for the base (29 checks)
and for the metal revision (30 checks, `frozen` included), with every own check passing on each.
The figures in `runs/signoff.csv` were recorded from the same layouts and equal the clean run's.
runs/release_1_1.rst records the run. `make ci` passed on a fresh clone of commit 01eef39 in
552 s with eight sign-off jobs.

The pending list (`signoff/pending`) is empty. These are not judged, each with its reason:

- Flat timing across a hierarchy: `atu` is the only level.
- Antennas: the kit has no antenna rules. Levels: there is no hardened block. Faults: no
  project-specific fault is listed yet.
- The SRAM macros have typical-only timing views and no layout in the kit, so every path that
  touches them, their power and the IR drop are estimates, and DRC and LVS take them as their
  LEF abstracts. The DRC deck runs on a sample of the die's windows.
- Four mutants survive in sign-off's count. `make mutant-proofs` proves the response FIFO
  pointer mutant equal from reset, and a white-box check (`make test-mode-check`) catches the
  AXI reset pin mutant, which only the scan chains could show. The two retry buffer mutants
  stay: their proofs are undecided within 300 s, so `make mutant-proofs` fails. The reasons
  are in doc/verification.rst.
- No ATPG is run, because none of the project's tools runs ATPG on a netlist of this size, so
  fault coverage is unknown. The scan capture simulation checks the capture paths for random
  states only. A reset edge inside a flop's setup window is covered by timing only.
- Hold is met by 2.8 ps beyond the 8 ps of hold uncertainty. The flow reads the routed layout's
  hold within about 3 ps of sign-off, except at the data banks' write inputs, where the timing
  ECO keeps 6 ps more.
- The equivalence check of the revision gives no answer, rather than a counterexample, on a
  netlist with the wrong IDCODE; such a netlist still fails it.

Run records are in [runs/](runs/README.rst).

## Release 1.1

Release 1.1 adds spare cells to the base layout and carries one functional change through the
metal-only path: the IDCODE version advances from 1 (0x1A7B054B) to 2 (0x2A7B054B), so that a
tester can tell the revisions apart at the TAP. The spare cells serve this fix path, not the
block's function: 45 islands of 13 gates, a flop and a tie cell, spread over the standard-cell
rows so that a later fix finds spares within about 10 µm (plan, section Spare cells).
`make eco-layout` finds the registers that the patch changes, builds their new logic from the
nearest unused spares, disconnects the gates that it replaces and routes the changed nets again;
runs/metal_eco.rst records it. Its layout and views are in `build/eco/atu/`.

Release 1.1 is the commit that records the release 1.1 run (runs/release_1_1.rst). Its layouts
are those that the flow of commit ff4b10c builds, since the later commits change only records,
pictures and documents; the release 1.1 run gave every figure above.

| Hand-off file (`make handoff`: `build/atu/handoff/` base, `build/eco/atu/handoff/` revision) | Content |
|---|---|
| `atu.gds`, `atu.lef` | layout and abstract |
| `atu_ss.lib`, `atu_ff.lib` | timing models at SS and FF, each written in a session of its own |
| `atu_ss.spef`, `atu_ff.spef` | extracted parasitics |
| `atu.v` | scan-inserted netlist |
| `atu_func.sdc`, `atu_shift.sdc`, `atu_mbist.sdc` | constraints of the three modes |
| `atu_scan_chains.tsv` | the 16 chains in shift order |
| `atu_tap_instructions.tsv` | TAP instruction codes, data register lengths and the IDCODE with its fields |
| `atu_clock_insertion.txt` | clock insertion delays at SS and FF |

`make handoff` checks the views of both layouts before it ends: the LEF against the GDS, both
timing models against the flat block port by port, the chain file against the netlist's scan
path, and the TAP list against the RTL, the testbench and the specification. The two revisions
have the same pins and outline, and their models' port arcs differ by less than 1 ps.
doc/integration.rst is written for chip integration and test engineering, with both IDCODE
values.

Closed: the spare cells in the base layout, the metal revision with its frozen-layer sign-off,
its equivalence proof and its own checks, and the hand-off views of both layouts. Open: the
items listed under Status, of which the typical-only SRAM views and the missing ATPG matter most
to a user of the block.

Release 1.0 is commit 8ceae5a, without spare cells; its layout is the one that the flow of
commit 1d4efce builds, and runs/release_signoff.rst records its run. It stays reproducible from
that commit.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed design, the floorplan and scan checks with their self-tests, and the lock, design and bench checks of the metal revision's patched sources |
| `make final` | synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS, each stage redone only when its inputs change |
| `make handoff` | the hand-off views of the base in `build/atu/handoff/` and of the metal revision in `build/eco/atu/handoff/`, each followed by the hand-off checks, which hold them to each other, the netlist, the RTL and the specification |
| `make signoff` | everything from a clean checkout: both layouts to GDS, the whole sign-off run of each (`signoff/atu.toml`, `signoff/atu_eco.toml`) and the project's own checks on each |
| `make timing-report` | the worst paths, clock arrivals and known risks of the final layout (in `make signoff-own`) |
| `make mutant-proofs`, `make test-mode-check` | the miter proofs of the surviving mutants and the white-box test mode check, outside CI |
| `make model` | the Murphi models of the L2 protocol and the pipeline (needs the Debian package `rumur`) |
| `tb/run.sh` | the testbench's ten runs on the RTL |
| `make eco-sources`, `eco-synth`, `eco-layout`, `equiv-eco`, `eco-handoff`, `eco-handoff-check`, `eco-own` | the metal-only revision: the patched copy of the sources in `build/eco/src/`, its synthesis, its layout on the base's spare cells, the equivalence proof of its layout netlist, its hand-off views, and the hand-off and own checks of its build in `build/eco/atu/` |

`build/` holds every result. Make it a link to a folder with room (a whole run needs a few
gigabytes) before the first build.

The project needs the installed sign-off command `signoff`, which is the project's sign-off
and is configured in `signoff/`. The implementation tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst); nothing outside `tools/` names
them. OpenROAD draws the layout pictures and KLayout merges the GDS.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, pipeline, resets, clocks and modes, test, floorplan, power grid, timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, protocols and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | model, protocol models, testbench, mutants, coverage and the project's own checks |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |
| [eco/README.rst](eco/README.rst) | the metal-only revision with IDCODE version 2, its patch and its checks |
