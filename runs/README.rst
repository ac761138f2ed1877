=================
Dobrich-XBAR runs
=================

1 Runs
======

Each run of the flow that decided something is listed below, with its
record. Slack is at SS for setup and at FF for hold, in ps. Area is the
standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 23,832
     - 3,422
     - ``tile_place_1.rst``
   * - 2
     - tile
     - placement
     - +1.4
     - 0
     - +9.2 (ideal clock)
     - not run
     - not run
     - 24,607
     - 3,956
     - ``tile_place_1.rst``
   * - 3
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 44,863
     - 7,697
     - ``top_place_1.rst``
   * - 4
     - top
     - placement, placeholder tile views
     - -38.4
     - -600.7
     - -16 (not repaired)
     - not run
     - not run
     - --
     - --
     - ``top_place_1.rst``
