# Mendoza-SAD

Mendoza-SAD is one cluster of a server home agent's address router, in
ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C). Four identical slices
(`sad_slice`) sit in mirrored pairs about a vertical spine. Each slice
takes one memory request per cycle from its mesh stop, matches the physical
address against 18 decode rules, hashes the interleave granule to a way
(modulo-3 interleave included), reads the target from a two-port SRAM and
sends the request to its memory controller or down the spine to the
cross-cluster or remote-socket agent. Ordered reads are kept in order per
ID by a 32-entry tracker with a parking SRAM. Each slice carries a thermal
sensor. The top level (`sad_cluster`) holds the spine stations, the
configuration decoder and the sensor readout. The slice is hardened once
and placed four times.

![Routed cluster](runs/img/sad_cluster_routed.png)

The picture is the routed cluster of release 1.1 (run r44) after its Vt
stage (196.416 x 336.192 um): the four slices as macros (right column
mirrored), the spine's wiring between them and the XC and RS bottom
stations in the strip below. The routed slice (run r42) is in
`runs/img/sad_slice_routed.png`.

**Status: release 1.0, commit `083b7ee`, is signed off.** The release
run r40 ran `make release` from a clean checkout of that commit: both
levels gave SIGNOFF PASS in their whole runs and in their runs with the
release bars, every check of the project's own passed, and flat timing
is clean in both modes at both corners with every slice budget held
(`runs/r40_release_run.rst`). `signoff/pending` is empty. `make handoff
RUN=r40` then built the hand-off folder at commit `130d7be`, which adds
the release's records (29 files and the manifest). The cluster's
flow now holds the slices' spine request budgets: each slice's valid and
route bit get a buffer per bottom station, and the stations' queue clock
gates are repaired to 30 ps more setup uncertainty (r38), which took the
spine valid's budget from 773.6 ps (r37) to 728.6 ps against 745 ps. The
first release run with that change, r39, failed on one name given to a
cell and its net, fixed in `083b7ee` (`runs/r39_release_names.rst`).
DRC passed at the default windows and at seeds 2 and 3 at both levels
(slice r32, cluster r40).

**Release 1.1** adds the throttle release level (register 0x305) at the
top and a start gate in each slice's sensor interface, so that no start
left in the sensor's unreset flops reaches it after reset (integration
notes, section 9). Both levels are laid out again from the RTL by release
1.0's flow (run r42, `runs/r42_release_1_1.rst`). The cluster's ECO stage
repairs hold on the spine data to the slices' budget (run r43,
`runs/r43_spine_hold_budget.rst`), and a Vt stage on its routed database
then mends the setup that the delay cells cost (run r44,
`runs/r44_vt_swap.rst`). The slice hands on its ECO stage (`9_eco`) and
the cluster its Vt stage (`10_vt`). **On these databases both levels give
SIGNOFF PASS**: the slice in r42's whole run and in r44's run with the
release bars (29 checks), the cluster in r44's whole run (29 checks) and
its run with the release bars (30 checks), r44's three runs from a clean
checkout of commit `8f15b57`, with the lock compared. Flat timing is clean
in both modes at both corners with every slice budget held, every check
of the project's own passed on those databases, and `signoff/pending` is
empty. Release 1.1 was not rebuilt as one `make release` from an empty
build folder. Its stages ran in r42 to r44 from the commits that their
records name. `make handoff RUN=r44` built release 1.1's hand-off folder from these
databases in the clean checkout of `8f15b57` (32 files and the manifest,
`runs/r44_handoff_manifest.txt`), after the cluster's whole sign-off
again (SIGNOFF PASS, 30 checks) and flat timing, which passed. The functional ECO of the release 1.1 plan, which patched the
throttle release level into release 1.0's routed cluster, is not part of
the build; its scripts stay in the tree and run at commit `5598765` (run
r41, which left 53 routing violations and 2 shorts in the patch's route).

**RTL freeze** is declared at commit `c8d0548`. From then on every RTL
change cites a report, a review finding or a failing test; the last are
the bottom stations' grant copies (DR-8, r14 and r15) and the tracker
checks' reset condition (r14).

## Targets and results

The figures come from the runs named in the last column (records in
`runs/`), built at commit `470817f` (r21 and r22), for r32 at commit
`813d3c0`, for the release run r40 of release 1.0 at commit `083b7ee`,
for r42 and r43 of release 1.1 at the commits their records name, and for
r44 at commit `add767d` (its sign-off runs from a clean checkout of
`8f15b57`). Rows of r40
are release 1.0's and are kept where release 1.1 did not measure again. "Sign-off"
marks a figure of the sign-off command's own run, with parasitics that it
extracted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 909 ps at SS | setup slack +4.2 ps (sign-off) | r42 |
| Hold, slice | SS and FF | +31.6 ps at SS, +8.1 ps at FF in `func` and in `shift` (sign-off) | r42 |
| Core clock, cluster | 909 ps at SS | setup slack +10.2 ps, XC credit input to the credit counter (sign-off; r43's ECO alone -5.5 ps) | r44 |
| Hold, cluster | SS and FF | +25.6 ps at SS, +9.3 ps at FF in `func` and in `shift` (sign-off) | r44 |
| Scan shift | 200 MHz | setup +853.9 ps (slice, r42) and +2,061.3 ps (cluster, r44) at SS; hold as in `func` (sign-off) | r42, r44 |
| Throughput | 1 request per cycle per slice | `bench_slice_throughput_pct` 100 | bench `workload` |
| Latency | at most 6 cycles | `bench_request_latency_cycles` 6 (MC 5, XC and RS 6) | bench `workload` |
| Rule match to SRAM address | 2 cycles | 2 (P1 and P2) | specification section 4 |
| Slice outline | 2:1 at 53% | 71.136 x 142.272 um (10,120.7 um2), 58.8% routed | r42 |
| Cluster outline | locked goal 66,034 um2 | 196.416 x 336.192 um (66,033.5 um2) | r42 |
| Channel between stacked slices | at most 10 um | 1.728 um | r22 |
| SLVT share | at most 35% | 0.9% of cells in the slice, 1.6% of the cluster's own, 1.0% flat | `check_vt.tcl` on r44 |
| Static IR drop, slice | 1.0% per rail | 0.44% VDD, 0.49% VSS (sign-off) | r42 |
| Static IR drop, cluster | 2.0% per rail | 0.87% VDD, 0.86% VSS (sign-off, each slice one load; r44 0.87% on the worst rail) | r43, r44 |
| Sensor supply drop, slice share | 0.3% | 0.137% VDD, 0.150% VSS | `check_sensor.tcl` on r42 |
| Sensor supply drop, cluster share | 0.7% | 0.519% VDD, 0.311% VSS at the slice straps over the worst sensor (each slice's current where it draws it) | `sensor_grid.tcl` on r44 |
| Sensor supply drop, both levels | 1.0% | 0.656% VDD, 0.462% VSS at the worst of the four sensors | `check_instances.tcl` on r44 |
| Sensor keep-out | no cell within 2 um, no signal on M1 to M4 | no cell and no signal wire in any of the four keep-outs | `check_instances.tcl` on r44 |
| Slice size | 25,000 cells | 25,409 cells at `NUM_RULES` 18 (sign-off's count) | r42 |
| Top's own logic | 14,000 cells | 20,639 cells at synthesis (sign-off's count), 25,985 placed with buffers | r44 |
| Power | | slice 26.31 mW (r42), cluster 112.1 mW (r44) on the workload (sign-off, estimate: each SRAM at its Liberty power of 6.04 mW plus 3 mW) | r42, r44 |
| Flat timing | no violation, both modes, SS and FF | setup +5.7 ps at SS in `func` (inside the slices) and +853.9 ps in `shift`; hold +25.6 ps at SS and +9.3 ps at FF in both modes; every slice budget held, `spn_req_flit`'s minimum at -61.5 ps at SS against -70 ps (r42: -88.2 ps) | r44 |
| Sign-off | SIGNOFF PASS at both levels | slice PASS (28 checks in its whole run, r42; 29 with the release bars, r44); cluster PASS (29 checks in its whole run, 30 with the release bars, r44), lock compared | r42, r44 |

The project's own checks on the ECO databases: the scan shift simulation
through all four chains of the slice (2,041, 2,041, 2,041 and 2,038
flops, r42) and through all 18 chains of the cluster (3,177 flops at
most, r44), the four-state reset simulation, both levels' floorplan
checks, the bump map, the Vt check, the slice's sensor drop, the
cluster's share of the sensor drop, the instance check of every sensor
and SRAM and flat timing passed (the cluster's on r44, the slice's on
r42). The instance check's two bad-input cases (a cell moved into a
sensor's keep-out, a signal wire over a sensor) were caught on r44's
databases.

## Closed and open

Closed: the specification with its reference model, Murphi models of the
tracker's ordering protocol and pipeline (`make model`), the RTL of both
levels, the testbench (mutants 29 of 30 and 20 of 20 at both levels;
line coverage 100% at both levels), the
constraints by level and mode, the slice from RTL to a passing sign-off
run, and the cluster from RTL to GDS with a whole sign-off run on record.
The misses of r14 and r15 that are now closed: the spine route's setup
(DR-8), the scan-enable chains, `rst_n` hold in `shift`, the shared tie
cell, the XC station's port skew, the gate simulation's tracker checks,
the M4.W.3 markers at the slice's SRAM grid and the cluster's drop. Those
of r18 and r20 closed by r22 and r23: hold at FF, the slew and load of
hold repair's delay cells, the divider flop's port skew in `shift` (its
scan enable is `test_mode`, DR-19), the clock pin's slew, and the offset
of about 45 ps between the slices' registers and the top's, which the
global route stage now balances on global routes. Closed in r28: five of
the seven slice budget misses (the mesh and MC inputs, the spine
request's valid and data bits, `sns_code`), by budgets derived again from
the routed cluster and by keeping the cluster's side-link nets out of
hold repair, and the flow's reference register for the budgets' mean,
which it now takes on wire estimates as sign-off does.

Closed in r32: slew at FF in the slice (a 40% slew margin on global
routes), `shift` hold at FF into the slices' sensor pins (the cluster
repairs `shift` hold on its global routes before detailed routing), and
the sensor's wire keep-out (the sensor's LEF opens M4 only at its pins
since r29).

Closed in r34 (`runs/r34_closure.rst`): the sensor input budget (the
cluster's `shift` hold repair on global routes and the shift reports now
load one corner a session, so no delay cell sits on the trim nets: 247.2
ps against 300 ps), the scan output budget (the slices' clock pins are
sized to within 0.7 ps of their target on global routes: 737.4 ps
against 755 ps), and the setup margin of the spine valid into the XC
station (setup repaired once more on global routes with the data wires
25% slower, as the routed spine reads: +25.0 ps at sign-off, r32 +11.1
ps). The one hold miss that this left at FF (-8.4 ps, the XC credit
counter) was repaired in the cluster's ECO stage, whose database the
cluster now hands on.

Closed in r37 (`runs/r37_release_run.rst`): the cluster's ECO stage is
built by make from a clean checkout (2 hold buffers, every net routed
again with 0 violations), `make release` runs through every step, and
the integration notes carry the release run's figures.

Closed in r38 to r40 (`runs/r38_spine_valid.rst`,
`runs/r40_release_run.rst`): the spine valid's budget and flat setup,
release 1.0 from a clean checkout, and the lock compared in the release
runs (the clone lay beside the workspace).

Closed in r43 (`runs/r43_spine_hold_budget.rst`): the slices' minimum
budget of `spn_req_flit` in flat timing (-61.5 ps at SS against -70 ps,
r42 -88.2 ps), since the cluster's ECO stage repairs hold on those paths
to the slice's budget. The bench's `stale_start` sweep was run again on
the RTL before the start gate and fails there (16 of its 50 points and
the power-up case).

Closed in r44 (`runs/r44_vt_swap.rst`): the cluster's setup at SS
(-5.5 ps in r43, +10.2 ps at sign-off), by Vt swaps of two delay cells
in place on the routed ECO database.

Open, each with its cause in the run named:

* the cluster did not rebuild bit for bit between r34 and r37: the repair
  stage's `optimize_mirroring` gave a wire length 0.4 um apart on
  identical inputs. Every rerun of that stage since, at 8 and at 1 thread,
  repeated its input's database to the byte (four on r37, one on r39), so
  the cause is not known (r36 record, section 4);
* the sensor start gate acts once the synchronized reset reaches the
  slice. At power-up the sensor can begin a conversion with an unknown
  trim in the cycles before that, and its reading can reach the first
  measurement if the power-up reset and a period written right after it
  end before the conversion does (block specification, section 8.2);
  the bench's power-up reset is 320 cycles long for that reason;
* the flow refers an input port's budget to another clock arrival than
  sign-off does, so it reads input paths about 4 ps better (the XC credit
  input: -1.6 ps in the flow, -5.5 ps at sign-off, r43). The cluster's Vt
  stage therefore mends setup to 10 ps (r44 record, section 1);
* the flow's SDC gives the stations' queue clock gates a setup-only
  uncertainty, which takes the place of the clock's at the registers
  behind them, so those registers have no hold uncertainty in the
  stages before the ECO. The ECO stage gives them the clock's 8 ps again
  (r43 record, section 1). Stating both values in the SDC rebuilds the
  cluster from its first stage;
* the ECO stage reroutes every signal net from global routes when it
  changes the netlist (r16, r25, r32); in r42 the slice's 7 hold buffers
  took it 4,767 s on 12 threads, and in r43 the cluster's 206 new cells
  took its whole ECO stage 7,002 s on 14 threads;
* the analysis counts each SRAM at its Liberty power on the workload
  (6.04 mW) plus the 3 mW of the specification, so drop and power figures
  are above those with 3 mW per SRAM;
* one slice mutant survives: the parking SRAM written on the falling
  edge of its clock. No entry is read in the cycle in which it is parked,
  so it changes nothing that the specification defines;
* one branch at the cluster is not reached: the reset synchronizer's
  test-mode bypass (the bench holds `test_mode` at 0; the scan shift
  simulation uses it);
* one cluster mutant survives (r41's draw and the checks of r42's
  commits): the readout's `!finish` in the code capture stuck at 1, which keeps a reading of the measurement's
  last cycle that nothing reads before the next launch clears it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the ASAP7 kit with its fakeregfile macros in place (`$FLOW_HOME`,
`$PDK_ROOT`). `make model` needs Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the slice through global placement with the stage gate, the early sign-off runs of both levels and the floorplan check |
| `make slice` | the slice from synthesis to GDS, its pictures and its views |
| `make cluster` | the cluster from synthesis to GDS with the slice's GDS merged, its pictures and its views |
| `make sad_slice-place` | one stage (also `-synth`, `-floorplan`, `-scan`, `-pdn`, `-repair`, `-clock`, `-groute`, `-route`, `-final`, and the same for `sad_cluster`) |
| `make sad_slice-eco`, `make sad_cluster-eco` | the ECO stage on a level's final database: shift hold repair at FF, the level's edits and func repair of what misses on the extraction, a detailed route of every signal net from global routes, fill and SPEF (`9_eco`); the slice hands on its ECO database (since r42, whose setup repair swaps Vt in place) |
| `make sad_cluster-vt` | the cluster's Vt stage on its routed ECO database: LVT cells on paths under 10 ps of setup at SS take their SLVT twins in place, where hold through them stays at 10 ps or more, then extraction and the shift report (`10_vt`, handed on since r44) |
| `make sad_slice-clock`, `make sad_slice-route` | the stage and its report of the scan shift mode (`6_clock_shift.rpt`, `8_route_shift.rpt`), timed with the sign-off SDC of `shift` (the same for `sad_cluster`) |
| `make bumps`, `make check-bumps` | write the cluster's bump map into its sign-off configuration, or check that the committed map is this grid's |
| `make model` | the Murphi models of the tracker |
| `make signoff` | both levels to GDS, the sign-off command at each level, then every check of the project's own (hours) |
| `make release` | `make signoff` with both whole sign-off runs writing `runs/signoff.csv`, then each level's run with the release bars (`signoff run --release`), which judge those figures; one verdict at the end |
| `make handoff RUN=NAME` | the folder `build/handoff` for chip integration with its manifest, after the sign-off runs and flat timing where they are out of date (integration notes, section 8) |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on a netlist |
| `make check-floorplan`, `check-vt`, `check-sensor`, `flat-timing` | the project's own checks of targets that the sign-off command does not measure |
| `make sensor-grid`, `make check-instances` | the cluster's share of the sensor drop with each slice's current where it is drawn, then every sensor and SRAM instance: keep-out, pins, obstructions, supply vias and drop of both levels |

`build/` holds every result and is not committed. A stage reruns when the
content of one of its inputs changes. `make ci` takes about 10 minutes from
a clean checkout. On 8 threads the slice's flow from synthesis to GDS takes
about 60 minutes (detailed routing 52) and the cluster's about 100
(detailed routing 65), in runs r21 and r22. On the machine of runs r25 to
r28 the slice's detailed routing took 108 minutes on 8 threads (r25) and
77 on 12 (r28), and the cluster's 85 minutes on 14 (r27; the thread
counts are in `mk/flow.mk`); each level's thread count is fixed, since the
router's result follows it. There a whole sign-off run took 31 minutes for the
cluster (r27) and 97 for the slice beside the cluster's detailed route
(r25), and flat timing and the sensor checks about 25 more, so `make
signoff` takes about six and a half hours from a clean checkout. On the
machine of r32 the slice took 46 minutes from synthesis to its views
(detailed routing 36 on 12 threads) and the cluster 51 (detailed routing
32 on 14); the whole sign-off runs took 11 minutes (slice) and 25
(cluster, beside other runs).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | reference model, testbench and link models; `tb/models/` the SRAM and sensor models |
| `model/` | Murphi models of the tracker |
| `views/` | the thermal sensor's LEF and Liberty |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: `lib/` shared stages, one folder per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and layout pictures |
