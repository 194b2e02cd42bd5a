Instance count and CONTEXTS
===========================

The plan sets ``CONTEXTS`` within 4 to 16 so that the block comes nearest 50,000 instances.
We counted instances after synthesis at the slow corner with registers kept by name
(``make synth`` and ``make synth-units``).

.. list-table::
   :header-rows: 1

   * - RTL
     - CONTEXTS
     - Instances
     - Registers
   * - first synthesis of the full RTL (before 05bca63)
     - 8
     - 80,343
     - 19,772
   * - 05bca63
     - 8
     - 72,078
     - 16,965
   * - 05bca63
     - 4
     - 71,434
     - 16,419
   * - 5de779d
     - 4
     - 71,488
     - 16,419

The first synthesis was made before the encap ingress was reworked to keep each packet's header in
a two-slot store beside the contexts, so a context now holds only per-packet state. A context
then costs about 160 instances, and the range 4 to 16 moves the count by about 2,000. We set
``CONTEXTS`` to 4, which comes nearest the plan. The planned size of about 50,000 instances is
corrected to about 71,500 rather than cut or padded (design review R11). At 4 contexts the bench
still measures full segment rate for 256-byte packets in both directions (``rates`` run,
``encap_rate_256_pct`` and ``decap_rate_256_pct`` both 100).

Count by unit at 5de779d (``build/flow/synth/units.rpt``, hierarchy kept for counting only, so the
total differs slightly from the flat build):

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
   * - ``u_encap.u_enc_ingress``
     - 15,026
   * - ``u_encap.u_realigner``
     - 13,165
   * - ``u_decap.u_realigner``
     - 8,992
   * - ``u_decap.u_trailer_strip``
     - 5,649
   * - ``u_encap.u_trailer_add``
     - 5,154
   * - ``u_decap.u_holdback``
     - 4,684
   * - ``u_event_stats``
     - 3,589
   * - top-level glue
     - 2,651
   * - ``u_encap`` (wiring level)
     - 1,861
   * - ``u_encap.u_hdr_builder``
     - 1,802
   * - ``u_decap`` (wiring level)
     - 1,741
   * - ``u_decap.u_outer_parser``
     - 1,511
   * - ``u_decap.u_dec_ingress``
     - 1,388
   * - ``u_ahb_regs``
     - 1,372
   * - ``u_encap.u_seq_pipe``
     - 1,024
   * - clocking, idle, mode and SA-store control
     - 358
   * - total
     - 69,967

The two realigners are a quarter of the block. The encap realigner is the larger one because it
also holds the header that is merged under the first payload beat.
