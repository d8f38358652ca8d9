.. ==========================================================================
.. r05_cluster_place.rst
.. Cluster placement and the bottom-strip fence
.. ==========================================================================

================================================
r05 Cluster placement and the bottom-strip fence
================================================

The cluster (196.416 x 318.912 um) holds the four slices as macros: the
left column R0 at x = 6.912 um, the right column MY at x = 118.368 um, the
lower row at y = 28.8 um and the upper row at y = 172.8 um. The side bands
are 6.912 um wide, the spine 40.32 um and the bottom strip 28.8 um. The
channel between the rows is 1.728 um, which puts the upper row 30 band
pitches above the lower one, so the M6 bands lie at the same heights in
both rows.

In the first placement (r05) the placer pulled the bottom stations' cells
up the spine towards the slices' spine pins and left the strip nearly
empty. The stations' output registers then sat far from the bottom pins,
and the paths from the registers to the pins and from the stations to the
agents' credit inputs missed by up to 315 ps (TNS -22,648 ps).

The fix (r06) fences each station's cells into the bottom strip during
global placement and removes the fence afterwards, so that repair and
clock buffers can stand beside their loads. The following table gives the
figures before and after, with estimated parasitics.

=====================  ============  ============
Figure                 r05           r06
=====================  ============  ============
WNS at SS (ps)         -314.8        -37.8
TNS at SS (ps)         -22,648       -60
Hold at SS / FF (ps)   +23.4 / +7.5  +15.3 / +2.7
Utilization            74.0%         72.3%
Own cells              20,815        21,202
=====================  ============  ============

The two paths still failing in r06 end at ``scan_out[10]`` and
``scan_out[11]``, the chain ends of the upper slices, against the 500 ps
budget that the project gives scan ports in func mode. The worst
functional path is +2.2 ps, into the XC station's output register. The
cluster's clock stage is open: the sensor clock after the divider's test
mux got no tree (CTS-0041) and arrived about 400 ps late at the slices.

.. image:: img/sad_cluster_placed.png
