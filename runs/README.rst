.. ============================================================================
.. README.rst : runs of bolsena_dcr
.. ============================================================================

=====================
Runs of bolsena_dcr
=====================

Each run that decided something has a record in this folder. The table gives
the stage that each reached and its main figures. Slack is at ss, 1.60 V,
100 C for setup and at ff, 1.95 V, -40 C for hold, with 5% OCV and the
specification's uncertainty. A dash marks a figure that the run did not
reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold WNS ns
     - Overflow
     - DRC
     - Cells
     - Cell area um2
   * - r001 -noabc
     - a512914
     - synthesis, placement stopped
     - -
     - -
     - -
     - -
     - -
     - 170,860
     - 1,086,746
   * - r001 ABC area
     - a512914
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 106,668
     - 966,337
   * - r002 taps 15
     - 6173351
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 108,493
     - 982,362
   * - r002 taps 11
     - 7e316ce
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 92,202
     - 868,043
   * - r004
     - ae50a1f
     - placement (CI flow)
     - -4.122
     - -1,136.9
     - +0.081
     - -
     - -
     - 102,953
     - 1,004,050
