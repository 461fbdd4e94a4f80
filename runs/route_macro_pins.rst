.. ==============================================================================
.. route_macro_pins.rst
.. Router markers at the level-1 macro pins
.. ==============================================================================

============================
Router markers at macro pins
============================

1. Cause
========

The first detailed route started from the global route with 72 tracks of
overflow (see the global-route overflow record) and ended with 1,340 markers
that no later round moved: 438 metal spacing, 369 end-of-line spacing, 197
shorts, 151 end-of-line keep-out and 48 corner spacing markers on M4, and a
few on V4 to M6. The router's summary is kept with the tool notes.

Of them, 1,300 sat in columns 0.1 um wide along the pin edges of the
level-1 macros, and each named a read or write net together with ``VDD`` or
``VSS``. The count per macro was given by its orientation, as the following
table shows.

========================= =========== =========================== =======
Macro                     Orientation M5 track at the pin column    Markers
========================= =========== =========================== =======
Level-1 banks 3, 5, 7     R0          Inner side                  135-197
Level-1 bank 0            MY          2 nm inside the outer side  289
Level-1 banks 2, 4, 6     MY          Outer side                  1-4
========================= =========== =========================== =======

The pins are 24 nm wide on M4 with the macro's M4 supply bars and
obstructions right behind them, and the router reaches them by a V4 via from
M5. The floorplan script accepted a macro position wherever an M5 track
touched the pin, which for every R0 macro put the track on the inner side of
the pin column. The via enclosure then reached the supply bars behind the
pins, which the router cannot move.

2. Fix
======

The floorplan script now places every macro so that an M5 track runs exactly
along the outer side of its pin column, as on the MY macros that routed
clean. The macros move by up to 47 nm, and the core edges now lie on the
site grid alone, with the outer macros 4 and 28 nm inside them. The core
stays 313.2 x 62.6 um, and the die becomes 317.52 x 66.96 um. The channels
are 5.0 to 5.1 um wide, and the floorplan check passes all eight items.

The figures before and after the fix are given in the following table.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
Global-route overflow (tracks)  72             166
Markers after the first route   1,340          429
Markers after the routed ECO    1,332          see the routed-layout record
Setup slack at global route     +103.0 ps      +17.0 ps
Hold slack at global route      +8.1 ps        +7.4 ps
=============================== ============== ==============

The new placement moved the overflow a little, and its slack is within the
run-to-run spread seen at global route.
