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

![Placed cluster](runs/img/sad_cluster_placed.png)

The picture is the placed cluster of run r06: the four slices as macros
(right column mirrored), the spine response stations and configuration
decoder in the spine, and the XC and RS bottom stations in the strip.

**Status: not signed off.** Both levels are placed at full size from the
committed files. The clock trees, routing, GDS and the sign-off runs are
in progress, and no check of the layout groups has passed yet.

**RTL freeze** is declared at commit `c8d0548` (the RTL last changed in
`368532e`). From then on every RTL change cites a report, a review finding
or a failing test.

## Targets and results

The figures come from commit `0d8d1a5` and the runs named in the last
column (records in `runs/`). Timing figures are from placement with
estimated parasitics, not sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS | slice WNS +2.8 ps, cluster -37.8 ps (placed) | r03, r06 |
| Hold | SS and FF | slice +24.7 / +9.7 ps after the tree | r04 |
| Throughput | 1 request per cycle per slice | `bench_slice_throughput_pct` 100 | bench `workload` |
| Latency | at most 6 cycles | `bench_request_latency_cycles` 6 (MC 5, XC and RS 6) | bench `workload` |
| Rule match to SRAM address | 2 cycles | 2 (P1 and P2) | specification section 4 |
| Slice outline | 2:1 at 53% | 71.136 x 142.272 um, 52.9% after scan, 54.1% placed | r02 |
| Channel between stacked slices | at most 10 um | 1.728 um | r05 |
| SLVT share | at most 35% | 0.6% slice, 0.4% cluster | r04, r06 |
| Slice size | 25,000 cells | 25,207 cells at `NUM_RULES` 18 | r01 |
| Top's own logic | 14,000 cells | 18,729 cells | r05 |
| Static IR drop | 1.0% slice, 2.0% cluster, 1.0% at the sensors | not run | |
| Sign-off | SIGNOFF PASS at both levels | not run | |

## Closed and open

Closed: the specification with its reference model, Murphi models of the
tracker's ordering protocol and pipeline (`make model`), the RTL of both
levels, the testbench (eleven runs; mutants 30 of 30 and 20 of 20 at the
cluster, 29 of 30 and 20 of 20 at the slice; line coverage 100% at both
levels, branch coverage 100% at the slice and 98.8% at the cluster), the
constraints by level and mode, and the flow through placement at both
levels.

Open:

* the slice's hold repair after the clock tree inserts 5,147 delay cells
  (r04);
* the cluster's clock tree (the sensor clock arrives about 400 ps late at
  the slices) and the two `scan_out` paths of the upper slices (r05);
* routing, GDS, the slice's views from a routed database, the sign-off runs
  of both levels, flat timing, and the project's checks of the sensor's
  supply drop and the Vt mix;
* one slice mutant survives: the parking SRAM written on the falling
  edge of its clock. No entry is read in the cycle in which it is parked,
  so it changes nothing that the specification defines.
* the two unreached branches at the cluster: the reset synchronizer's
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
| `make slice` | the slice from synthesis through the clock tree, its picture and its views |
| `make cluster` | the cluster through placement and its picture |
| `make sad_slice-place` | one stage (also `-synth`, `-floorplan`, `-scan`, `-pdn`, `-repair`, `-clock`, and the same for `sad_cluster`) |
| `make model` | the Murphi models of the tracker |

`build/` holds every result and is not committed. A stage reruns when the
content of one of its inputs changes.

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
