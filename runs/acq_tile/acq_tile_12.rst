acq_tile_12: ECO with the patches kept and a 30 ps margin
=========================================================

The ECO of run 11 again, with the database written before the closing
extraction and a setup margin of 30 ps. The repair resized 230 cells (96 up,
134 to a faster Vt) and added 30 hold buffers, for +30.7 ps setup and
+10.0 ps hold on its estimate. After the fresh route the flow's extraction
read::

    ECO after
    worst slack max -4.3
    worst slack min 9.2
    tns max -21.9

The larger margin bought nothing. The worst path is again the scan enable,
now through a BUFx12f whose routed wire costs 101 ps, where the repair's
placement estimate had seen less::

    101.0  862.6 v place1893/Y (BUFx12f_ASAP7_75t_SL)
     33.2  895.8 v rebuffer3374/Y (BUFx3_ASAP7_75t_L)
     37.5  933.2 v place1885/Y (BUFx24_ASAP7_75t_SL)
     76.6 1009.8 v u_regfile.rd_data[831]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                -4.3   slack (VIOLATED)

Detailed routing ended with no violations. Each fresh route redraws the
scan-enable tree, so a repair before it cannot settle the last picoseconds.
A Vt swap keeps every pin and wire in place, and a trial on a copy of this
database (``flow/common/eco_vt.tcl``, 5 ps margin) swapped two cells and
read +1.8 ps setup, +9.2 ps hold. The swap step joins the ECO stage for
run 13. No sign-off run was made on this database.
