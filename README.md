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

Figures from the release run, `make signoff` on a fresh clone of commit 1d4efce, and from its
`make signoff-own` on the same layout, unless a row names another source. Limits are the
specification's.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock | 900 MHz (1.111 ns) in `func` and `mbist`, 100 MHz in `shift` | met | sign-off timing |
| Setup, every mode, SS 0.63 V 100 °C and FF | ≥ 0 with 5% OCV, 33 ps uncertainty | +49.5 ps | sign-off `slack` |
| Hold, every mode, SS and FF | ≥ 0 with 8 ps uncertainty | +3.5 ps | sign-off `slack` |
| Port budgets | request 555 ps, response 500 ps, L2 445 ps, AXI 1,000 of 2,222 ps, TAP 16 ns | constrained as stated, met | sign-off `sdc`, `slack` |
| Hit latency | ≤ 11 cycles, fixed | 7 cycles in every run, spread 0 | testbench, all runs |
| Throughput on hits | ≤ 2.0 cycles per request | 2.0 | testbench `workload` run |
| Cells | about 50,000 | 49,845 after synthesis | sign-off `size` |
| SLVT share | ≤ 28% of instances | 3.81% | `make signoff-own` |
| Utilization | 53% | 50.8% of the final layout | `make signoff-own` |
| Static IR drop | ≤ 3% at 1.25 × workload power, so 2.4% at the workload | 1.77% on VDD, 1.81% on VSS | sign-off `ir` |
| Scan | 16 chains within 2%, a lockup latch at every clock change | 16 chains of 600 flops, 1 lockup latch at the one change | `make signoff-own` |
| Macro clock arrival (design review DR-14) | within 30 ps of their flops | within 19.2 ps at SS and FF | `make signoff-own` |
| MBIST proof on the final netlist | every macro passes clean; each stuck bit flags its macro | clean run passes all 13 macros; each of 13 stuck bits flagged alone at its address | `make signoff-own` |
| Scan capture on the final netlist | none | 115,200 captured bits equal to the pre-scan logic's next state, 12 patterns | `make signoff-own` |
| DRC, LVS | clean | pass | sign-off `drc`, `lvs` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.9%, 99.3% | sign-off `coverage` |
| Workload power | none | 81.9 mW, macros at the specification's figures plus their Liberty power | sign-off `power` |
| Hold cells | none | 2,366 (162.6 µm²), from 8,813 (728.6 µm²) on the fourth layout | flow reports, runs/hold_classes.rst |

## Status

RTL freeze is declared at commit a7c2285, and no RTL file has changed since.
The outline is frozen with it, a core of 207.414 × 138.240 µm in a die of 209.574 × 140.400 µm
(29,424 µm², within the specification's goal of 29,425 µm²).

Sign-off: `make signoff SIGNOFF_ARGS="-j 8 --release"` on a fresh clone of commit 1d4efce
rebuilt the block to GDS and passed every project check of `make signoff-own`. Its sign-off
command failed only the `record` check, because `runs/signoff.csv` then held an earlier layout's
figures. Once this layout's figures were recorded (commit 8ceae5a, equal to the clone's), the
sign-off command ran again on the clone's build with `--release` and gave **SIGNOFF PASS**, 29
checks passed and nothing open. The design is signed off and released at commit 8ceae5a.
`make ci` passed on a fresh clone of commit c78e478 in 21 minutes with three sign-off jobs,
beside a whole sign-off run.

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
- Hold is met by 3.5 ps beyond the 8 ps of hold uncertainty. The flow reads the routed
  layout's hold within about 3 ps of sign-off.

Run records are in [runs/](runs/README.rst).

## Release 1.0

Release 1.0 is commit 8ceae5a. Its layout is the one that the flow of commit 1d4efce
builds, since the later commits change only records and documents. The release run gave every
figure above, and runs/release_signoff.rst records it.

| Hand-off file (`make handoff`, in `build/atu/handoff/`) | Content |
|---|---|
| `atu.gds`, `atu.lef` | layout and abstract |
| `atu_ss.lib`, `atu_ff.lib` | timing models at SS and FF, each written in a session of its own |
| `atu_ss.spef`, `atu_ff.spef` | extracted parasitics |
| `atu.v` | scan-inserted netlist |
| `atu_func.sdc`, `atu_shift.sdc`, `atu_mbist.sdc` | constraints of the three modes |
| `atu_scan_chains.tsv` | the 16 chains in shift order |
| `atu_tap_instructions.tsv` | TAP instruction codes, data register lengths and the IDCODE with its fields |
| `atu_clock_insertion.txt` | clock insertion delays at SS and FF |

`make handoff` checks these views before it ends: the LEF against the GDS, both timing models
against the flat block port by port, the chain file against the netlist's scan path, and the TAP
list against the RTL, the testbench and the specification. doc/integration.rst is written for
chip integration and test engineering.

Closed: sign-off of the block in all three modes at SS and FF, the MBIST proof and the scan shift
and capture simulations on the final netlist, and the hand-off views with their checks. Open:
the items listed under Status, of which the typical-only SRAM views and the missing ATPG matter
most to a user of the block.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed design, and the floorplan and scan checks with their self-tests |
| `make final` | synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS, each stage redone only when its inputs change |
| `make handoff` | the hand-off views in `build/atu/handoff/`, then `make handoff-check`, which holds them to each other, the netlist, the RTL and the specification |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make timing-report` | the worst paths, clock arrivals and known risks of the final layout (in `make signoff-own`) |
| `make mutant-proofs`, `make test-mode-check` | the miter proofs of the surviving mutants and the white-box test mode check, outside CI |
| `make model` | the Murphi models of the L2 protocol and the pipeline (needs the Debian package `rumur`) |
| `tb/run.sh` | the testbench's ten runs on the RTL |
| `make eco-sources`, `eco-synth`, `equiv-eco`, `eco-handoff`, `eco-handoff-check`, `eco-own` | the metal-only revision: the patched copy of the sources in `build/eco/src/`, its synthesis, the equivalence proof of its layout netlist, its hand-off views, and the hand-off and own checks of its build in `build/eco/atu/` |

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
