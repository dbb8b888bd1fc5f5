=============================
Flow and sign-off correlation
=============================

The tile's worst setup path at SS, ``cy_in`` to ``cy_out``, read -16.9 ps in the flow's final report and
+10.7 ps at sign-off on the same layout (ac6402d), so the repair on the routed layout worked on it in every run
without gain. The same DEF and SPEF were timed in the layout tool and in the open timer that sign-off runs,
one corner a session, which isolated three causes. None of them was a derate counted twice.

Causes
======

Output delays with a reference pin
    The layout tool captures an output delay at its reference pin's early clock arrival for setup and at its
    late arrival for hold, and credits the clock path that a launching register shares with that pin. Sign-off
    takes the arrival of the check's own side at both ends, as for an input delay. Every output path read
    worse in the flow by the gap between the two arrivals (19 ps at SS and 11 ps at FF for the tile's register
    outputs), and the carry path, which starts at an input, by the whole 27 ps at SS. Hold at the outputs was
    pessimistic by the same amounts.

Gate inputs switching together
    The layout tool times the inputs of a gate that carry one signal as switching together, which read up to
    8.6 ps slower on some multi-input gates (``_14853_`` on the way to ``mul_carry[29]``, an AO33 cell).

Extraction
    The layout tool's own extraction gave about 15% more wire capacitance than sign-off's on the median net
    (11,215 nets of the tile), which left internal paths up to 13 ps slower. The tool's other extraction
    versions, neighbour reach and context depth did not change that figure.

Fix
===

``read_port_constraints`` in the flow's library moves each output delay, as the constraints are read, by the
gap at its reference pin (the slow corner's for max delays, the fast corner's for min delays) and by the credit
that its worst path gets, read for all ports before any delay moves. A timing hook times gate inputs one by one.
The final stage and the routed repair's first look read the SPEF of the open extraction of the saved DEF, with
the kit's cut resistances, as sign-off does. ``make correlation`` times the final layout of a level at SS and FF,
one session each, and compares its twenty worst setup and hold endpoints with the last sign-off run's endpoints,
failing over 3 ps. ``make correlation-bad`` compares the SS endpoints with sign-off's FF ones and is refused
(40 of 40 over).

On the layout of ac6402d, against its sign-off run (the twenty worst endpoints of each list):

.. list-table::
   :header-rows: 1

   * - timing of the same layout
     - largest gap
     - mean gap
   * - flow as it was, setup at SS
     - 26.9 ps (``cy_out``)
     - not kept
   * - the open timer on the layout tool's SPEF, setup at SS (extraction alone)
     - 12.8 ps
     - 7.8 ps
   * - flow with the three causes removed, setup and hold at SS
     - 0.20 ps and 0.08 ps
     - 0.01 ps
   * - the same, setup and hold at FF
     - 0.21 ps and 0.02 ps
     - 0.05 ps and 0.00 ps

Rebuilt layouts
===============

Both levels were rebuilt with the fix. The tile's routed repair found nothing to repair, and its whole sign-off
run at 944576b read setup +9.5 ps at SS and hold +9.0 ps at FF, exactly what the flow's final stage reported
(tile sign-off record). The top's routed repair found nothing to repair either (``eco: before, setup 59.4,
hold 7.1``).

``make correlation`` on the rebuilt tile against its whole run at 944576b found every one of the 80 endpoints
within 0.6 ps (``correlation fma_slot SS: 0 of 40 endpoints missing or over 3.0 ps`` and the same at FF). The
worst of each list::

    level     corner check endpoint                                flow  sign-off  gap
    fma_slot  SS     setup cy_out                                   9.5     9.5   +0.0
    fma_slot  SS     hold  u_status.ops[30]$_SDFF_PP0_/SI (20th)   31.2    31.2   -0.0
    fma_slot  FF     setup u_bypass.select_bank[1]$_DFFE_PP_/D    203.2   202.7   +0.5
    fma_slot  FF     setup gang_pp_sum[7]                         222.6   223.2   -0.6
    fma_slot  FF     hold  add_magnitude[73]$_DFF_P_/SI             9.0     9.0   +0.0

On the rebuilt top, against its whole run on the layout of 944576b, every one of the 80 endpoints was within
0.2 ps (``correlation koper_fma SS: 0 of 40 endpoints missing or over 3.0 ps`` and the same at FF). The worst of
each list::

    level      corner check endpoint                                                      flow  sign-off  gap
    koper_fma  SS     setup u_proc0_slot1/gang_sec_b[2]                                    59.4    59.5   -0.2
    koper_fma  SS     hold  u_load_path.g_queue[1].u_queue.g_entry[0].stored[152]$_DFF_P_/SI 25.4  25.5   -0.1
    koper_fma  FF     setup u_load_path.ready_registered$_SDFF_PP0_/D                     226.5   226.4   +0.1
    koper_fma  FF     hold  u_proc0_feeder.odd_word[294]$_DFF_P_/SI                         7.1     7.1   -0.0

The correlation covers the functional mode, in which every binding path lies; shift mode was not compared.
``make signoff`` runs both levels' correlation and its refused case after the sign-off runs.
