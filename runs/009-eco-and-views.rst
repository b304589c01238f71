009: ECO stage and hand-off views
=================================

The ECO stage (``flow/eco.tcl``) reads the routed and filled database, extracts its wires and times
both corners. On the signed-off layout of run 006 it found nothing to mend and wrote the database
unchanged::

    eco: setup 20.9 ps, hold 9.4 ps, 0 limit violations
    eco: nothing to fix

Its own extraction reads setup 6.5 ps worse and hold 1.2 ps better than sign-off's (+27.4 and
+8.2 ps). To see the repair path work, we ran it on a copy of that database with targets it could
not meet as routed (``ECO_HOLD_TARGET=10``, ``ECO_SETUP_TARGET=35``)::

    eco: setup 20.9 ps, hold 9.4 ps, 0 limit violations
    eco: 2780 new or resized cells placed
    eco: 5927 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco: setup 32.3 ps, hold 14.2 ps, 0 limit violations
    eco: violations remain

Hold reached its target, and the router closed with no violation after the incremental route. Setup
stopped 2.7 ps short of a target above what the layout reaches, and the stage said so. That copy was
not signed off.

``make views`` then wrote the hand-off views into ``build/views/`` from the same database: the GDS,
a LEF abstract, SS and FF timing models, the netlist, SPEF for each corner and the functional SDC.
Each model came from a session with its own corner alone, and from the functional SDC without its
driving cells:

.. list-table::
   :header-rows: 1

   * - View
     - Figure
   * - ``sample_valid`` clock-to-output, SS / FF model
     - 313.7 / 166.7 ps (smallest load)
   * - LEF obstructions
     - the notched outline on every layer
   * - ``set_driving_cell`` lines in the models' SDC
     - 0

The abstract that the layout tool writes covers the die's bounding box, the notch included, so
the views stage cuts each obstruction back to the notched outline. The views have not been read
back by a chip-level run, and the models' arcs were not compared with flat timing.

The whole sign-off then ran again on the same layout and GDS, with ``signoff/pending`` holding the
bump-pitch row of run 008, which only that configuration reads::

    PASS  ir           drop/VDD: 0.79929 % (at most 3), 5.59 mV; drop/VSS: 0.83214 % (at most 3), 5.83 mV
    PASS  record       19 of 19 items passed
    SIGNOFF PASS balsas_mod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
