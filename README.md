# Topminnow-ATU

Topminnow-ATU is the typed atomic compare-exchange unit that sits beside one L2 slice of a GPU
memory partition. It executes 64-bit and packed-format image atomics (compare-exchange,
exchange, add, min, max, and, or, xor on R64UI, R32UI/SI/F, RG16F/RGBA16F and RGBA8
UNORM/SNORM) at the memory side, from a 16 KB two-way line store, in four lanes, with a fixed
hit latency of 7 cycles and one request every two cycles. It is one flat block, `atu`, in
ASAP7 at 900 MHz, with a 1 GHz speed grade from the same RTL, about 50,000 cells, 13 SRAM
macros, full scan, MBIST and an IEEE 1149.1 TAP.

<img src="runs/atu_layout.png" width="480" alt="Routed layout of atu: four bank columns, tag and queue macros in the west band">

## Targets and results

Release 1.2.1 holds three layouts: the 900 MHz base with spare cells, its metal revision
(IDCODE version 2, spare cells rewired in metal only) and the 1 GHz grade, which drops into the
base's outline and pins. All three are byte for byte release 1.2's, and release 1.2.1 changes
only the testbench's L2 model at power-up, so that the 1 GHz grade is signed off too. The
900 MHz figures come from the release 1.1 run (`make signoff` on a fresh clone of commit
ff4b10c), whose layouts the flow still builds byte for byte, and the 1 GHz figures from run C of
the grade (runs/grade_1ghz.rst), unless a row names another source. The release 1.2.1 run gave
the same figures for all three. Limits are the specification's, and the 1 GHz grade is held to
the same ones at its own clock. Where the revision differs from the base, its figure follows the
base's.

| Target | Limit | 900 MHz base (revision) | 1 GHz grade | Source |
|---|---|---|---|---|
| Clock | 900 MHz (1.111 ns) or 1 GHz (1.000 ns) in `func` and `mbist`, 100 MHz in `shift` | met | met | sign-off timing |
| Setup, every mode, SS 0.63 V 100 °C and FF | ≥ 0 with 5% OCV, 33 ps uncertainty | +40.1 ps (+40.1 ps) | +35.0 ps | sign-off `slack` |
| Hold, every mode, SS and FF | ≥ 0 with 8 ps uncertainty | +2.8 ps (+2.8 ps) | +4.5 ps | sign-off `slack` |
| Port budgets | request 555 ps, response 500 ps, L2 445 ps, AXI 1,000 ps, TAP 16 ns | constrained as stated, met | the same picosecond values, met | sign-off `sdc`, `slack` |
| Hit latency | ≤ 11 cycles, fixed | 7 cycles in every run, spread 0 | the same RTL and bench | testbench, all runs |
| Throughput on hits | ≤ 2.0 cycles per request | 2.0 | 2.0 | testbench `workload` run |
| Cells | about 50,000, at most 100,000 | 49,845 after synthesis (49,824) | 50,997 | sign-off `size` |
| SLVT share | ≤ 28% of instances | 3.21% | 3.67% | `make signoff-own`, `make grade-1ghz-own` |
| Utilization | 53% at RTL freeze | 52.8% at RTL freeze (fourth whole sign-off, commit 9bfc467); 50.8% final, 51.0% with the spare cells | 51.1% final, 51.4% with the spare cells | own figures of each run |
| Spare cells | none | 585 in 45 islands, 1.0% of the instances, 65 µm² | the same plan, 585 | own figures |
| Static IR drop | ≤ 3% at 1.25 × workload power, so 2.4% at the workload | 1.77% on VDD, 1.81% on VSS | 1.96% on VDD, 2.00% on VSS | sign-off `ir` |
| Scan | 16 chains within 2%, a lockup latch at every clock change | 16 chains of 600 flops, 1 lockup latch at the one change | the same | own figures |
| Macro clock arrival (design review DR-14) | within 30 ps of their flops | within 19.5 ps | within 27.6 ps | own figures |
| MBIST proof on the final netlist | every macro passes clean; each stuck bit flags its macro | clean run passes all 13 macros; each of 13 stuck bits flagged alone, on both layouts | the same on the grade's netlist | `make signoff-own`, `make eco-own`, `make grade-1ghz-own` |
| Scan capture on the final netlist | none | 115,200 captured bits equal to the pre-scan logic's next state, 12 patterns, on both layouts | 115,200 bits equal, 12 patterns | the same |
| Footprint of the grade | die, pins and pin order of the 900 MHz base | — | equal | grade's sign-off `frozen`, `make grade-1ghz-footprint` |
| Metal revision | only metal changes; M8, M9 and their vias kept | 0 cells added, removed, moved or resized; 28 nets rerouted on M1 to M6 | — | revision's sign-off `frozen`, `goals` |
| Revision against its RTL | proved equal | equal | — | `make equiv-eco`, revision's sign-off `equiv`, `rtl` |
| DRC, LVS | clean | pass, on both layouts | pass | sign-off `drc`, `lvs` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20, also on the release 1.2.1 testbench | the same RTL and bench | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.9%, 99.3% | the same | sign-off `coverage` |
| Workload power | none | 82.0 mW, 1.73 mW of it leakage | 91.1 mW, 1.73 mW of it leakage | sign-off `power` |
| Hold cells | none | 2,342 (162.4 µm²) | 2,067 (147.6 µm²) | flow reports |

## Status

RTL freeze is declared at commit a7c2285, and no RTL file has changed since. The metal
revision's RTL is the base's with `eco/idcode_v2.patch` applied by make to a copy. The outline
is frozen with it, a core of 207.414 × 138.240 µm in a die of 209.574 × 140.400 µm (29,424 µm²,
within the specification's goal of 29,425 µm²), and the 1 GHz grade keeps it.

Sign-off of release 1.2.1: `make signoff SIGNOFF_ARGS="-j 8 --release"` on a fresh clone of
commit f7853e4 rebuilt the three layouts from the sources in 11,876 s. All three DEFs are byte
for byte release 1.2's. The base, the revision and the 1 GHz grade gave **SIGNOFF PASS** with the
release bars (29, 30 and 30 checks) and passed every own check, so the 1 GHz grade is now signed
off. runs/release_1_2_1.rst records the run. `make ci`, now with the bench self-test, passed on a
fresh clone of commit 235129e in 2,224 s with three sign-off jobs, beside the whole sign-off
run.

The pending list (`signoff/pending`) is empty. Release 1.2 listed the 1 GHz grade's gate-level
simulation there: from one random start the synthesized netlist showed a write-back beat 1.5 ns
after power-up, before the reset synchronizer had acted, and the testbench's L2 model took it.
The L2 model now holds its ready outputs low until `rst_n` is first released, as an L2 slice held
in the core's reset would, and the verification notes (section Reset windows) give when every
check of the bench judges after a reset.

A risk for the next rebuild of the base: the 900 MHz flow's repairs never time the memory
wrappers' MBIST inputs, since its functional constraints hold MBIST off. The nets from the MBIST
controller to the 13 macros' pins (write data, address, chip and write enables; 838 pins) meet in
the base by placement alone. The base's sign-off reports in mode `mbist` (release 1.2.1 run, the
per-endpoint slacks of `timing/mbist/SS` and `FF`) give their worst setup slack as +149.8 ps at
SS (`mbist_wbit` to bank 7 `wd_in[62]`) and their worst hold slack as +36.6 ps at FF
(`mbist_addr[6]` to bank 0 `addr_in[6]`). The flow reports these paths in mode `mbist` but does
not repair them, so a rebuild that moves the MBIST controller or the banks can leave them failing
until sign-off. The 1 GHz grade's run B missed on exactly these nets by 142.9 ps, and the grade
therefore times them in every repair (`TIME_MBIST_PATHS=1`); the base does not, since its
layout is kept byte for byte.

These are not judged, each with its reason:

- Flat timing across a hierarchy: `atu` is the only level.
- Antennas: the kit has no antenna rules. Levels: there is no hardened block. Faults: no
  project-specific fault is listed yet.
- The SRAM macros have typical-only timing views and no layout in the kit, so every path that
  touches them, their power and the IR drop are estimates, and DRC and LVS take them as their
  LEF abstracts. The DRC deck runs on a sample of the die's windows.
- Four mutants survive in sign-off's count. `make mutant-proofs` proves the response FIFO
  pointer mutant and both retry buffer mutants equal from reset, the latter with 17 queue
  invariants that are proven first, and a white-box check (`make test-mode-check`) catches the
  AXI reset pin mutant, which only the scan chains could show. `make mutant-proofs` passed on
  commit ec918d7 in 448 s; doc/verification.rst gives the proofs and their times.
- No ATPG is run, because none of the project's tools runs ATPG on a netlist of this size, so
  fault coverage is unknown. The scan capture simulation checks the capture paths for random
  states only. A reset edge inside a flop's setup window is covered by timing only.
- Hold is met by 2.8 ps (900 MHz) and 4.5 ps (1 GHz) beyond the 8 ps of hold uncertainty.
- The equivalence check of the revision gives no answer, rather than a counterexample, on a
  netlist with the wrong IDCODE; such a netlist still fails it.
- The testbench does not judge every handshake at the two edges after a reset pin falls, where
  the unit still runs: its response and read stability checks and its write-back line check
  leave them out (doc/verification.rst, section Reset windows).

Run records are in [runs/](runs/README.rst).

## Release 1.2.1

Release 1.2.1 signs off the 1 GHz grade. Its layouts are release 1.2's, byte for byte; what
changed is the testbench's L2 model at power-up, which no longer takes a read or a write-back
beat before `rst_n` is first released, and what the documents say about reset entry. The
interface specification (sections Reset entry and Power-up) and the integration notes (section
Resets) now give each domain's window: after its reset pin falls the core and AXI ports keep
running for two edges of their own clock (three if the synchronizer takes the first), they are
undefined at power-up until the synchronized reset is high, and a partner reset with the block
holds its ready outputs low or ignores the block's valid outputs while its own reset is
asserted. `make bench-selftest` (in CI and the own checks) shows that a beat out of order after
a reset still fails the testbench, on a wrong copy of the write-back unit kept outside the
design sources.

Release 1.2.1 is commit d16571b, the commit that records the release 1.2.1 run
(runs/release_1_2_1.rst); its layouts are those that the flow of commit f7853e4 builds, and the
later commits change only records and documents.

Closed: the 1 GHz grade's sign-off with the release bars, the testbench's reset windows and its
self-test. Open: the items listed under Status, of which the typical-only SRAM views and the
missing ATPG matter most to a user of the block.

## Release 1.2

Release 1.2 adds the 1 GHz grade beside the 900 MHz base and its metal revision, which are
release 1.1's layouts unchanged. The grade comes from the same RTL and constraint files with
the core period set to 1,000 ps (`make GRADE=1ghz`, in `build/1ghz/atu/`): it is synthesized
for that period, copies the base floorplan's pins shape for shape, and its repairs also time the
memory wrappers' MBIST inputs. Starting from the release 1.1 layout, which misses 1 GHz by
78.5 ps in the lanes' float adders and the lane-to-bank write data, the first synthesis for
1,000 ps met timing; runs/grade_1ghz.rst records the three runs that led to the grade's layout.
The plan's section Speed grades gives the grade's clocks, port budgets, power and what the
grades share.

Release 1.2 is commit ec918d7, the commit that records the release 1.2 run
(runs/release_1_2.rst); its layouts are those that the flow of commit 438aa2e builds, since the
later commits change only records, pictures and documents, and that run and run C gave every
figure above. It stays reproducible from that commit.

| Hand-off file (`make handoff`: `build/atu/handoff/` base, `build/eco/atu/handoff/` revision, `build/1ghz/atu/handoff/` 1 GHz grade) | Content |
|---|---|
| `atu.gds`, `atu.lef` | layout and abstract |
| `atu_ss.lib`, `atu_ff.lib` | timing models at SS and FF, each written in a session of its own |
| `atu_ss.spef`, `atu_ff.spef` | extracted parasitics |
| `atu.v` | scan-inserted netlist |
| `atu_func.sdc`, `atu_shift.sdc`, `atu_mbist.sdc` | constraints of the three modes, with the grade's core period set at the top |
| `atu_scan_chains.tsv` | the 16 chains in shift order |
| `atu_tap_instructions.tsv` | TAP instruction codes, data register lengths and the IDCODE with its fields |
| `atu_clock_insertion.txt` | clock insertion delays at SS and FF |

`make handoff` checks the views of each layout before it ends: the LEF against the GDS, both
timing models against the flat block port by port, the chain file against the netlist's scan
path, and the TAP list against the RTL, the testbench and the specification. The grade's LEF is
also held to the base's outline and signal pins. The two 900 MHz revisions have the same pins
and outline, and their models' port arcs differ by less than 1 ps. doc/integration.rst is
written for chip integration and test engineering, with both IDCODE values and both grades.

Release 1.2 closed the 1 GHz grade's layout, timing in every mode and corner, footprint, drop
and own checks, its hand-off views, and the decided retry mutant proofs; it left the grade's
gate-level simulation from one random start open in `signoff/pending`, which release 1.2.1
closed.

Release 1.1 is commit 01eef39 (its layouts are those of the flow of commit ff4b10c), and release
1.0 is commit 8ceae5a, without spare cells, whose layout the flow of commit 1d4efce builds
(runs/release_signoff.rst). Both stay reproducible from those commits.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the bench self-test, the flow through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed design, the floorplan and scan checks with their self-tests, and the lock, design and bench checks of the metal revision's patched sources, and for the 1 GHz grade its flow through placement, the equivalence proof of its placed netlist, its floorplan check, its early sign-off run and its lock, design and bench checks |
| `make final` | synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS, each stage redone only when its inputs change |
| `make handoff` | the hand-off views of the base in `build/atu/handoff/`, of the metal revision in `build/eco/atu/handoff/` and of the 1 GHz grade in `build/1ghz/atu/handoff/`, each followed by the hand-off checks, which hold them to each other, the netlist, the RTL and the specification |
| `make signoff` | everything from a clean checkout: the three layouts to GDS, the whole sign-off run of each (`signoff/atu.toml`, `signoff/atu_eco.toml`, `signoff/atu_1ghz.toml`) and the project's own checks on each |
| `make timing-report` | the worst paths, clock arrivals and known risks of the final layout (in `make signoff-own`) |
| `make mutant-proofs`, `make test-mode-check` | the miter proofs of the surviving mutants and the white-box test mode check, outside CI |
| `make model` | the Murphi models of the L2 protocol and the pipeline (needs the Debian package `rumur`) |
| `tb/run.sh` | the testbench's ten runs on the RTL |
| `make bench-selftest` | the testbench's ten runs on a copy of the RTL with a wrong write-back unit (`tests/bench_selftest/`), which must fail with a beat out of order after a reset (in `make ci` and `make signoff-own`) |
| `make GRADE=1ghz final`, `make grade-1ghz`, `grade-1ghz-own`, `grade-1ghz-footprint`, `grade-1ghz-pictures` | the 1 GHz grade: its layout in `build/1ghz/atu/`, with its hand-off views and footprint check, its own checks, its abstract against the base's, and its pictures for the run record |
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
| [doc/plan.rst](doc/plan.rst) | the specification: function, pipeline, resets, clocks and modes, test, floorplan, power grid, timing budgets, speed grades |
| [doc/interface.rst](doc/interface.rst) | ports, registers, protocols and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | model, protocol models, testbench, mutants, coverage and the project's own checks |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |
| [eco/README.rst](eco/README.rst) | the metal-only revision with IDCODE version 2, its patch and its checks |
