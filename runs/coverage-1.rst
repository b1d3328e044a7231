coverage-1: line and branch coverage of the bench
=================================================

Commit 9af4a20, ``signoff run signoff/dbf.toml --only coverage``, 33 s.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 33 s
           note: 18 points in constant functions, or in code that constants switch off, are not counted
   lines     99.728 % (at least 90), 1468 of 1472 covered
   branches  99.352 % (at least 90), 767 of 772 covered

Not reached: four lines and five branches, in ``dbf_seq`` (a default arm of
the line-buffer request case and the default arms of the vertical state
machine) and the test-mode arm of ``dbf_reset_sync``. No exclusion is used.
Coverage is not yet part of CI; it joins at RTL freeze.
