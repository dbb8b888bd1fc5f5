Tile synthesis without register polarity kept
=============================================

The kit's scan flip-flops have only a QN output, so a register that stores the RTL's value drives its readers
through an inverter, unless the logic behind it absorbs the inversion. Synthesis keeps every register by name and,
in the committed script, keeps its polarity. The run tested whether letting synthesis store complements removes
those inverters, and whether the equivalence checks still pass.

Both builds came from the same RTL (the slot as committed in 3c262eb) and went through ``make place`` and
``make equiv``. Sign-off's ``equiv`` and ``rtl`` checks ran on each placed layout from a copy of the tile's
configuration outside the repository, with ``[files]`` pointed at the build.

Dropping only the polarity rule gave a netlist identical to the committed one, byte for byte, because the
register policy that pairs registers by name already holds each register to its stored value. The second build
therefore also freed the register policy (registers kept by name all the same).

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - synthesized cells
     - placed cells with taps
     - flops with an inverter on QN
     - WNS after placement (ps)
     - equivalence
     - sign-off equiv, rtl
   * - polarity kept (committed)
     - 8,491
     - 9,259
     - 517
     - -12.5
     - pass
     - pass, pass
   * - polarity rule dropped
     - 8,491
     - 9,259
     - 517
     - -12.5
     - pass
     - pass, pass
   * - polarity and register policy free
     - 8,600
     - 9,394
     - 556
     - -8.9
     - pass
     - pass, pass

Every check passed, but synthesis stored no register inverted (all 1,078 kept their polarity in its register
record), and the free build came out 1.3% larger with more inverters behind QN. The committed settings stay. The
inverters behind QN are about 520 in the tile, not one a flop, so the top's count is not an inverter per flop
either. Neither build was routed or taken through the whole sign-off.
