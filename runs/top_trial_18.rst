Top trial 18
============

A probe of more band within the specification's outline: top trial 16 with
the channels between the partition rows and the north and south die edges
narrowed from 10 to 5 um and the band raised from 115 to 125 um, so the die
stays 698.112 x 297.000 um. The trial's folder had its own copies of the
outline script, the macro placement and the top settings (an
``edge_channel`` setting of 5 um), and ran ``make shift-wl_top`` on the top
RTL of the freeze of 516d060 and partition run 8's views, on seven cores
beside partition run 9. The project's floorplan check asks for edge
channels of 10 to 12 um (the requirements allow up to 12), so the trial was
never a candidate for the flow as it stands.

Placement put the band from y = 85.860 to 210.870 um. The tree stage's hold
repair inserted 10,224 hold buffers, and its legalization then failed on 404
cells (``DPL-0036``): 308 hold buffers, 94 input buffers and 2 wire
repeaters. Where they stood was not read; the edge channels hold the
buffers of the partitions' event inputs and their hold cells, which a 5 um
channel may not fit. At the same stage trials 15 and 17 inserted 9,690 and
10,070 hold buffers and trial 16 only 1,476; that difference was not traced
either.

The trial ended there, so it gives no global-route figure.
