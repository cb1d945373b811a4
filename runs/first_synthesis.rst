First synthesis and the staging depth
=====================================

The first synthesis of the whole design sets ``STAGE_DEPTH``, the number of
staging entries per channel. The requirements accept 2 to 6 and plan 4; the
throttle's skid makes 4 the smallest depth that loses nothing, so 4 to 6 were
counted and the depth that comes nearest the estimate of 27,000 partition
cells was taken.

Counts
------

Partition counts are ABC mappings of ``wl_port`` to the ASAP7 RVT slow-corner
libraries; the flow's count is its own Yosys run (``make synth-wl_port``,
LVT and RVT, flops without a scan twin excluded).

.. list-table::
   :header-rows: 1

   * - Level
     - ``STAGE_DEPTH``
     - Cells
     - Flops
     - Clock gates
     - Source
   * - ``wl_port``
     - 4
     - 36,638
     - 9,382
     - 57
     - ABC mapping, RTL of 3db596b
   * - ``wl_port``
     - 6
     - 39,994
     - 11,318
     - 73
     - ABC mapping, RTL of 3db596b
   * - ``wl_port``
     - 4
     - 47,029 (6,229 um2, 44% in flops)
     - 9,385
     - 57
     - ``make synth-wl_port``, RTL of b868a03
   * - ``wl_top`` (own cells)
     - 4
     - 19,990 (16 macros apart)
     - 4,228
     - 14
     - ``make synth-wl_top``, RTL of b868a03

Choice
------

``STAGE_DEPTH`` is 4. It is the nearest of the usable depths to the estimate,
and every depth lies under the specification's ceiling of 54,000 cells. The
partition is still 36% to 74% over the estimate, depending on how the cells
are counted. The encoder with its packer (8,700 cells), the unpacker (8,400),
staging (7,200) and the outbound buffer (4,700) take most of it; none of it
is logic added to reach a size. The flow's count is higher because it keeps
synthesis buffers and maps for delay.

Consequences
------------

The partition outline follows from the measured area at 58% utilization:
151.2 x 75.6 um instead of the plan's 128 x 64 um. The top's die grows with
it to 654.9 x 266.2 um instead of about 560 x 260 um, and the partitions'
rows set its width. The outlines are recorded in the flow document.
