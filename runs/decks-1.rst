decks-1: sign-off's routing check on the final layout
=====================================================

Sign-off's routing check reads the final DEF's wires into OpenROAD and runs
its detailed router's checker over strips of the die. On route-2's final
layout (commit 461316a, ``signoff run --only ... --out build/signoff/layout-2``)
the first strip (x below 1,007 um) gave 314 markers, and the run was stopped
there: the whole run had been killed for memory once, and DRC and LVS came
first.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net85172
           bbox = (65.6000, 1993.6350) - (65.6150, 1993.8450) on Layer Metal1
   279 Metal Spacing (221 Metal1, 78 Metal2 and above), 35 Min Width

The router's own check of the same database (``detailed_route -check_only``)
finds no marker, and neither does the kit's DRC deck on the same places.

Cause
-----

Where a 0.16 um Metal1 wire joins a cell pin next to a via, the via's
0.21 um pad starts 15 nm past the pin's edge. The router fills the two 25 nm
corners of that gap with patches, which the DEF carries as ``RECT`` pieces
of the net's wiring:

.. code-block:: text

   - net85172 ...
     NEW Metal1 ( 65760 1993740 ) RECT ( -160 80 -145 105 )
     NEW Metal1 ( 65760 1993740 ) RECT ( -160 -105 -145 -80 )
     NEW Metal1 ( 65280 1993740 ) ( 65760 * )

With the patches the metal is one piece, and the GDS shows it so: merged by
KLayout, the pin, the wire, the patches and the pad form one polygon with
no notch. The marker covers exactly the patched gap, as if the checker had
not joined the patches to the wire. Of the 314 markers, 255 touch a patch of
their own net: all 221 on Metal1, 33 on Metal2 and one on Metal3. The other
59 sit in five columns (x = 189.02, 225.98, 291.74, 706.94 and 809.66 um,
45 on Metal2, 8 on Metal3 and 6 on Metal4), where a via pad 0.20 um wide meets
a wire 0.21 um wide.

Checks of that reading
----------------------

Two windows of the final GDS were cut out flat and run through the kit's
DRC deck (``ihp-sg13g2.drc``, flat mode, 2 threads), and only markers clear
of the cut edges were counted:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Sign-off routing markers inside
     - Kit deck markers inside
   * - x 40 to 240, y 1,960 to 2,010
     - 5 (all at patched pin joints)
     - 0
   * - x 150 to 230, y 600 to 790
     - 10 (5 on Metal2 in the columns at x = 189.02 and 225.98 um, 5 on Metal1)
     - 0

``make route-check`` (the router's check-only pass on the final database)
reports 0 markers, and ``make route-check-fault`` sees 18 markers once a
Metal2 wire is planted off its track.

Outcome
-------

The routing item stays open in ``signoff/pending`` with a reason that starts
with ``tool:``. The project's ``route-check`` stands in for it in
``make signoff``, next to sign-off's own DRC and LVS of the GDS.

Not checked: the checker's handling of patches was inferred from where its
markers fall, not read in its source; the 59 markers not at patches were
checked by the kit's deck only in the second window, which holds two of their
five columns; the other two strips of
the die were not run.
