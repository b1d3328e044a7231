decks-1: sign-off's routing check on the final layout
=====================================================

Sign-off's routing check reads the final DEF's wires into OpenROAD and runs
its detailed router's checker over strips of the die, once for each of
three gcell grids (29, 37 and 46 um). On route-2's final layout (commit
461316a, ``signoff run --only ... --out build/signoff/layout-2``) the first
strip of the first grid gave 314 markers, and we stopped that run early to
look at them, taking them for the check's verdict. They are not: a marker
counts only if it stands on every grid, and the check passed with
``0 violations`` on change A's layout (eco-1), which differs from the base
in 13 nets, after 444, 314 and 260 markers in the first strips of its three
grids. The base's own result is in release-1.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net85172
           bbox = (65.6000, 1993.6350) - (65.6150, 1993.8450) on Layer Metal1
   279 Metal Spacing (221 Metal1, 78 Metal2 and above), 35 Min Width

What the markers are
--------------------

Where a 0.16 um Metal1 wire joins a cell pin next to a via, the via's
0.21 um pad starts 15 nm past the pin's edge. The router fills the two 25 nm
corners of that gap with patches, which the DEF carries as ``RECT`` pieces
of the net's wiring:

.. code-block:: text

   - net85172 ...
     NEW Metal1 ( 65760 1993740 ) RECT ( -160 80 -145 105 )
     NEW Metal1 ( 65760 1993740 ) RECT ( -160 -105 -145 -80 )
     NEW Metal1 ( 65280 1993740 ) ( 65760 * )

Merged by KLayout, the pin, the wire, the patches and the pad form one
polygon with no notch. Of the 314 first-grid markers, 255 touch a patch of
their own net: all 221 on Metal1, 33 on Metal2 and one on Metal3. The other
59 sit in five columns (x = 189.02, 225.98, 291.74, 706.94 and 809.66 um,
45 on Metal2, 8 on Metal3 and 6 on Metal4), where a via pad 0.20 um wide
meets a wire 0.21 um wide.

Two windows of the final GDS were cut out flat and run through the kit's
DRC deck (``ihp-sg13g2.drc``, flat mode, 2 threads), and only markers clear
of the cut edges were counted:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - First-grid markers inside
     - Kit deck markers inside
   * - x 40 to 240, y 1,960 to 2,010
     - 5 (all at patched pin joints)
     - 0
   * - x 150 to 230, y 600 to 790
     - 10 (5 on Metal2 in the columns at x = 189.02 and 225.98 um, 5 on Metal1)
     - 0

The router's own check-only pass (``make route-check``) reports 0 markers
on the final database, and ``make route-check-fault`` sees 18 markers once a
Metal2 wire is planted off its track. That check now runs in
``make signoff`` beside sign-off's.

Not checked: the checker's handling of patches was inferred from where its
markers fall; the other strips of the first run were not looked at.
