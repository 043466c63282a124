.. ===========================================================================
.. views_liberty_ocv.rst: OCV on the timing models' clock-to-output arcs
.. ===========================================================================

OCV on the clock-to-output arcs of the timing models
====================================================

The Liberty models of the base were checked against the block's timing with
the 5% OCV for their setup and hold arcs, but against its timing without OCV
for their clock-to-output arcs. To find out why, the SS model was written five
times in one session from the routed base, with the derates of the hand-off
constraints, with none, with 1.5 late and 0.5 early, and with those only on
the clock paths or only on the data paths. The clock-to-output tables came out
the same every time, as did the clock tree path arcs. The setup, hold, pulse
width and period arcs moved with the derates. The worst path to
complete0_status (rising, SS) read as follows in the same session.

==========================  ===========================  =================
Derates                     report_checks arrival (ps)   Model at 0.6 fF
==========================  ===========================  =================
None                        523.0 late, 502.2 early      505.93, 484.42
Hand-off (1.05, 0.95)       549.2 late, 477.1 early      505.93, 484.42
1.5 late, 0.5 early         784.6 late, 251.1 early      505.93, 484.42
==========================  ===========================  =================

The model writer therefore leaves OCV off every delay arc. The derated arrival
is exactly 1.05 (0.95) times the arrival without OCV, because every cell and
net on these paths has the same derate and no output path starts at a
register-file macro. The views now scale the clock-to-output tables of each
model by the hand-off derates after it is written, state them in the
library's comment, and time every port with OCV and without it. The Liberty
check gained an item, ocv, which fails where an arc lies nearer the timing
without OCV, or where the stated derates differ from the constraints. A copy
of the SS model with the scaling taken back is refused::

    FAIL ocv ocv_removed: 0 clock-to-output and 1536 check arcs carry the OCV
    of the block's timing (late 1.05, early 0.95); 1940 arcs without OCV:
    complete0_status clock_to_output early fall 498.1 against 473.6 with OCV,
    498.6 without, ...

The views of both revisions were built from copies of the routed databases,
one session a corner, and passed ``make check-liberty`` and
``make check-liberty-fails``. The table gives one arc of the base
(complete0_status, rising, clock slew 0, 6.4 fF) before and after, with the
block's own worst path to that output from the same session.

=====  ======  ===========  ===========  =============  ============
Side   Corner  Block (ps)   Block, OCV   Model before   Model after
=====  ======  ===========  ===========  =============  ============
Late   SS      523.0        549.2        523.7          549.8
Early  SS      502.2        477.1        502.1          477.0
Late   FF      276.2        290.0        276.6          290.4
Early  FF      265.8        252.5        265.7          252.5
=====  ======  ===========  ===========  =============  ============

Over all 1,940 clock-to-output arcs a corner, the model's arcs stand at 1.049
to 1.052 times the late timing without OCV and 0.948 to 0.950 times the early
one. The largest difference to the derated timing stayed 1.04 ps at SS.

At FF, 10 check arcs (hold on hwdata[0] to hwdata[6], setup and hold on
scan_in[11]) move by less than 6 ps with OCV, so the new item cannot tell them
apart, and counts them without judging them. A top level timed on the models
was tried only on a one-instance netlist, where the arc was read as written
once the block's cell derate was set to 1.0. The clock tree path arcs are
still without OCV and are not compared.
