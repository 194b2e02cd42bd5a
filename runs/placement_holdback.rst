Holdback cluster position
=========================

The first placements of the full RTL (before 05bca63, CONTEXTS 8) put the 2 x 2 holdback cluster
at 6% of the die width, right in front of the ``fab_out`` pins. About 600 signals between the
decap egress and the west pins then crossed the cluster on M6, and the global router reported 237
overflowing edges, 189 of them on M6.

We moved the cluster east to 22% of the width with a 20 um channel between its pin edges, so the
decap realigner and the ``fab_out`` register sit in a free strip along the west edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Cluster
     - Setup WNS high / low / shift (ps)
     - Overflow (M6)
     - Wire length (um)
   * - place-a
     - 6% of width, 24 um channel
     - +89.6 / +194.3 / +327.6
     - 237 (189)
     - 1,071,623
   * - place-b
     - 22% of width, 20 um channel
     - +135.4 / +231.1 / +332.3
     - 143 (66)
     - 971,396

The remaining 66 M6 edges lie around the holdback channel and the south pin band. They were not
worked on before clock tree synthesis. The supply drop check at placement also moved the M5
straps from a 10.8 um to a 5.4 um pitch, because short rows beside the macro halos had read
3.57% (VDD) and 3.43% (VSS); at 5.4 um it read 1.43% and 1.33% with default activity, the
specified macro powers and a rough bump model. Signoff's ir check has not run yet.
