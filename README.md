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

The picture is the routed cluster of run r28 (196.416 x 336.192 um): the
four slices as macros (right column mirrored), the spine's wiring between
them and the XC and RS bottom stations in the strip below. The routed
slice is in `runs/img/sad_slice_routed.png` (run r28).

**Status: not signed off.** Run r29 rebuilt the slice to hold its sensor
inputs from the sensor clock's phase, with the sensor's M4 edge closed
but at its pins (specification section 11.2). Its whole sign-off run
gave SIGNOFF FAIL on port skew (48.6 ps against 45.45 ps) and on VSS
drop (1.16% against 1% at a rail stub beside the target SRAM). Run r31
added port-register balancing to the slice's clock and global route
stages and a strap pair at each macro-cut row end; its whole sign-off
run passes both, and fails on slew at FF: 13 pins of one 95-load net
over 320 ps by at most 3.2 ps, now a row in `signoff/pending`. The
cluster built on the r29 slice as a trial meets `func` in the flow
(setup +12.0 ps, hold +8.3 ps at FF) but misses `shift` hold at FF by up
to 6.5 ps on the readout's `sns_trim` paths, and was not built on r31.
The last sign-off results of both levels are therefore those of r28
below (slice PASS, cluster OPEN). The ECO stage on the routed databases
still stops in the slice's detailed route (runs r16 and r25), so both
levels hand on their final stage, and release 1.0 is not made.

**RTL freeze** is declared at commit `c8d0548`. From then on every RTL
change cites a report, a review finding or a failing test; the last are
the bottom stations' grant copies (DR-8, r14 and r15) and the tracker
checks' reset condition (r14).

## Targets and results

The figures come from the runs named in the last column (records in
`runs/`), built at commits `470817f` (r21 and r22) and, for r28,
`3604064` (slice) and `6c331cc` (cluster). "Sign-off" marks a figure of the
sign-off command's own run, with parasitics that it extracted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 909 ps at SS | setup slack +1.7 ps (sign-off) | r28 |
| Hold, slice | SS and FF | +30.6 ps at SS, +9.3 ps at FF (sign-off) | r28 |
| Core clock, cluster | 909 ps at SS | setup slack +25.4 ps (sign-off) | r28 |
| Hold, cluster | SS and FF | +15.8 ps at SS, +1.3 ps at FF in `func`; -2.6 ps at FF in `shift`, missed (sign-off) | r28 |
| Scan shift | 200 MHz | setup +854.0 ps (slice) and +2,100.4 ps (cluster) at SS; hold as in `func` but for the cluster's miss above (sign-off) | r28 |
| Throughput | 1 request per cycle per slice | `bench_slice_throughput_pct` 100 | bench `workload` |
| Latency | at most 6 cycles | `bench_request_latency_cycles` 6 (MC 5, XC and RS 6) | bench `workload` |
| Rule match to SRAM address | 2 cycles | 2 (P1 and P2) | specification section 4 |
| Slice outline | 2:1 at 53% | 71.136 x 142.272 um (10,120.7 um2), 58.8% routed | r28 |
| Cluster outline | locked goal 66,034 um2 | 196.416 x 336.192 um (66,033.5 um2) | r22 |
| Channel between stacked slices | at most 10 um | 1.728 um | r22 |
| SLVT share | at most 35% | 1.2% of cells in the slice, 1.6% of the cluster's own, 1.3% flat | `check_vt.tcl` on r28 |
| Static IR drop, slice | 1.0% per rail | 0.68% VDD, 0.50% VSS (sign-off) | r28 |
| Static IR drop, cluster | 2.0% per rail | 0.85% VDD, 0.86% VSS (sign-off, each slice one load) | r28 |
| Sensor supply drop, slice share | 0.3% | 0.137% VDD, 0.150% VSS | `check_sensor.tcl` on r25 and r28 |
| Sensor supply drop, cluster share | 0.7% | 0.517% VDD, 0.306% VSS at the slice straps over the worst sensor (each slice's current where it draws it) | `sensor_grid.tcl` on r28 |
| Sensor supply drop, both levels | 1.0% | 0.654% VDD, 0.457% VSS at the worst of the four sensors | `check_instances.tcl` on r28 |
| Sensor keep-out | no cell within 2 um, no signal on M1 to M4 | no cell in any keep-out; missed on wires: two M4 segments of `sensor_trim[3]` reach 24 nm inside each sensor's pin edge | `check_instances.tcl` on r28 |
| Slice size | 25,000 cells | 25,299 cells at `NUM_RULES` 18 (sign-off's count) | r21 |
| Top's own logic | 14,000 cells | 20,481 cells (sign-off's count) | r22 |
| Power | | slice 26.17 mW, cluster 111.45 mW on the workload (sign-off, estimate: each SRAM at its Liberty power of 6.04 mW plus 3 mW) | r28 |
| Flat timing | no violation, both modes, SS and FF | `func` met at SS and FF (+14.9 ps setup at SS, +1.3 ps hold at FF); `shift` hold -5.4 ps at FF on the readout's `sns_start` path; two slice budget items missed by 4.6 and 8.8 ps | r28 |
| Sign-off | SIGNOFF PASS at both levels | slice: PASS (29 checks); cluster: OPEN, one hold item in `shift` missed, 29 checks passed | r28 |

The project's own checks on r28: the scan shift simulation through all
four chains of the slice (2,040 flops each) and through all 18 chains of
the cluster with the routed slice linked in, and the four-state reset
simulation of the cluster with the routed slice linked in passed, as did the floorplan and
Vt checks of both levels and the slice's sensor drop. The instance check
fails on the sensor's wire keep-out (see the open list).

## Closed and open

Closed: the specification with its reference model, Murphi models of the
tracker's ordering protocol and pipeline (`make model`), the RTL of both
levels, the testbench (mutants 29 of 30 and 20 of 20 at the slice, 30 of
30 and 20 of 20 at the cluster; line coverage 100% at both levels), the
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

Open, each with its cause in the run named and a row in `signoff/pending`
where a check misses:

* the slice of r31 fails sign-off on slew at FF: 13 AO21 inputs on
  `net1893`, which a placement repair `BUFx10` drives to 95 loads, reach
  323.2 ps against 320 ps; the flow's 10% slew margin on estimates did
  not cover the routed net (r29 record, section 7). The r29 misses,
  port skew and the VSS drop at a rail stub, pass in r31;
* `shift` hold at FF into the slices' `sns_trim` pins: the cluster built
  on the r29 slice misses it by up to 6.5 ps in the flow's extraction
  (16 endpoints), since the cluster's flow repairs `shift` hold only in
  its ECO stage (r29 record, section 6);

* the sensor's wire keep-out: in the slice of r28 the route of
  `sensor_trim[3]` puts two M4 segments 24 nm inside the sensor's pin
  edge, away from its pins, in the 0.144 um strip along that edge that the
  sensor's LEF leaves open on M4 for pin access; the obstruction must
  leave openings at the pins only. The LEF does so since r29, whose
  slice the instance check has not yet been run on (r28, r29);
* hold in `shift` at FF from the readout into the slices' `sns_start`
  and `sns_trim` pins: -2.6 ps at sign-off and -5.4 ps flat (r28). The
  slice's shift constraints count these inputs from the core clock's
  mean, not from the sensor clock's phase at its pins, so the slice holds
  nothing for it, and the cluster's flow repairs shift hold only in its
  ECO stage (r28 record, section 7). The scan chain link into the
  `clk_sns` flop `sensor_trim[1]`, 7.4 ps on r27, is not among the five
  worst hold endpoints of r28;
* flat timing: the budgets of the spine request's route bit and
  `scan_out` miss by 4.6 ps and 8.8 ps, since the cluster's part of them
  grew by about 13 ps between builds, while the whole paths meet setup
  (r28). The other budgets, derived again in r28 from the routed cluster
  of r27, hold, where seven items had missed on r25 and r27;
* the ECO stage's incremental detailed route works over the whole die and
  stopped on DRT-1231 at the slice (r16, and r25 with four nets to
  route), on a pin far from every change, so no level hands on an ECO
  database; the cluster's slew is now repaired on global routes (r27);
* hand-off release 1.0 is not made, since the cluster's sign-off and the
  flat timing run fail and `make signoff` has not been run from a clean
  checkout; `make handoff` built the hand-off folder from the results of
  r25 and r27 and was not run on r28;
* the analysis counts each SRAM at its Liberty power on the workload
  (6.04 mW) plus the 3 mW of the specification, so drop and power figures
  are above those with 3 mW per SRAM;
* one slice mutant survives: the parking SRAM written on the falling
  edge of its clock. No entry is read in the cycle in which it is parked,
  so it changes nothing that the specification defines;
* two branches at the cluster are not reached: the reset synchronizer's
  test-mode bypass (the bench holds `test_mode` at 0; the scan shift
  simulation uses it) and a readout period of 0.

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
| `make sad_slice-eco`, `make sad_cluster-eco` | the ECO stage on a level's final database: shift repair, the level's edits and func repair of what misses on the extraction, incremental route, fill and SPEF (`9_eco`); it stopped in the slice's detailed route (r16, r25) |
| `make sad_slice-clock`, `make sad_slice-route` | the stage and its report of the scan shift mode (`6_clock_shift.rpt`, `8_route_shift.rpt`), timed with the sign-off SDC of `shift` (the same for `sad_cluster`) |
| `make bumps`, `make check-bumps` | write the cluster's bump map into its sign-off configuration, or check that the committed map is this grid's |
| `make model` | the Murphi models of the tracker |
| `make signoff` | both levels to GDS, the sign-off command at each level, then every check of the project's own (hours) |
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
signoff` takes about six and a half hours from a clean checkout.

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
