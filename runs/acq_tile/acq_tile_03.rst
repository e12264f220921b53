acq_tile_03 and acq_tile_04: the scan enable branch
===================================================

Both runs failed on the new scan enable branch of the scan flops (TAPS = 64).

In run 03 the branch buffer was added when the chains were stitched, after
global placement. The resizer then repaired the net of 3,805 loads for slew
and wire length along its Steiner tree, which gave a chain of large buffers
in series::

    scan_en_flops_buffer/Y (BUFx16f_ASAP7_75t_R)   83.6   751.3
    load_slew2435/Y (BUFx24_ASAP7_75t_R)           82.0   833.3
    wire2396/Y (BUFx24_ASAP7_75t_R)                97.4   930.8
    ...
    wire2380/Y (BUFx24_ASAP7_75t_R)               105.4  1408.1
                            -650.1   slack (VIOLATED)

In runs 01 and 02 the same loads had a shallow tree, which the timing-driven
global placement builds. So in run 04 the buffer was made at the scan swap and
held by dont_touch through placement. The net came out of global placement
without placement buffers, and the resizer built the same chain after it.

Fix for the next run: the branch starts with two inverters, which the buffer
removal before global placement leaves in place, so the placement buffers the
branch like any other net.

=============  ===========  ===========  ===========  ========  ===========
Run            Stage        WNS (ps)     TNS (ps)     Hold      Area (um2)
=============  ===========  ===========  ===========  ========  ===========
acq_tile_03    placement    -650.1       -1,291,917   (ideal)   3,529
acq_tile_03    clock tree   -63.8        -102,255     +5.1      3,792
acq_tile_04    placement    -470.1       -803,096     (ideal)   3,512
acq_tile_04    clock tree   -58.8        -34,923      +5.3      3,763
=============  ===========  ===========  ===========  ========  ===========

Hold was met in both, so the separate branch did remove the block on hold
repair.
