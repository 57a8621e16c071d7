Wire estimates
==============

The repair ahead of detailed routing uses per-layer resistance and capacitance to estimate wires. The platform's values are a fit over other designs, and on this block they disagreed with the kit's extraction that sign-off reads. We fitted our own values to the extraction of the twelfth run's routed wires, before the repair after routing, with ``make rc_fit``. It lists the length of every routed net on each layer (``scripts/wire_lengths.tcl``) and fits the SPEF's total resistance and capacitance of each net over 50 um by least squares (``scripts/fit_rc.py``)::

    5900 nets over 50 um
    layer       kohm/um      pF/um
    Metal2    4.399e-04  1.688e-04
    Metal3    4.400e-04  1.730e-04
    Metal4    4.393e-04  1.703e-04
    Metal5    4.392e-04  1.932e-04
    via       2.005e-02

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform, ohm/um
     - Fit, ohm/um
     - Platform, fF/um
     - Fit, fF/um
   * - Metal2
     - 2.54
     - 0.44
     - 0.169
     - 0.169
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.173
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.170
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.193
   * - each via
     - 2 ohm
     - 20 ohm
     -
     -

The resistance fit leaves every net within 0.3% of the SPEF. The capacitance fit leaves a spread of -23% to +20% (10th to 90th percentile), which coupling to the neighbours explains. The platform's values underestimated the capacitance of Metal5 by more than half, and the clock and long signal nets run there. Their resistance on Metal2 and Metal3 was too high, and vias too low.

The values are in ``flow/estimates.tcl``, with the capacitance times 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales the kit's nominal extraction. Placement estimates have no vias, so their resistance per um is the fit's mean over long nets without a via term (0.8 ohm/um for signals, 0.7 for clock nets on Metal4 and Metal5). Every repair of the flow, the tree builder's timing and the Revision B ECO use them.

The fit was made once, on the twelfth run. It was not repeated on the later runs.
