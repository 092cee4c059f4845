Release 1.0 rebuild hashes
==========================

Release 1.0 (commit 5d1e9d5) must keep building A0 and B0 exactly as it did
while the compact derivative is added to the flow scripts. To record what it
builds, a fresh clone of 5d1e9d5 with ``build/`` linked to an empty folder ran
``make gds final-timing b0 THREADS=8`` on 23 December 2026, from 15:15:58 to
15:24:02 UTC. Make ended with status 0, and the final timing of the ``func``
mode gave the setup and hold slacks of signoff-9, A0's lines first:

.. code-block:: text

   timing: func ss setup slack 64.3 ps, hold slack 10.6 ps
   timing: func ff setup slack 242.4 ps, hold slack 2.5 ps
   timing: func ss setup slack 64.3 ps, hold slack 5.2 ps
   timing: func ff setup slack 243.6 ps, hold slack 0.9 ps

The DEFs and final netlists of both revisions equal those of signoff-9's build
byte for byte. The GDS and SPEF files do not, although their sizes are equal,
because their writers stamp them with the time of the run. In the SPEF files
only the ``*DATE`` header line differs. In the GDS files only the date words of
the library record (BGNLIB) and of each of the 218 structure records (BGNSTR)
differ. With those dates left out, all eight files of the rebuild equal
signoff-9's. The GDS and SPEF hashes below are therefore taken without the
dates, so ``sha256sum`` gives other values for those four files.

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - SHA-256 (first 12 digits)
     - Hashed
     - signoff-9's build
   * - A0
     - 6_final.def
     - 005c7963c41a
     - whole file
     - same file
   * - A0
     - 6_final.gds
     - a9d62ddc1f1c
     - without dates
     - same without dates
   * - A0
     - 6_final.v
     - 3cea4a96941f
     - whole file
     - same file
   * - A0
     - 6_final.spef
     - fe2307594c48
     - without dates
     - same without dates
   * - B0
     - 7_b0.def
     - d0b25d8e49ac
     - whole file
     - same file
   * - B0
     - 7_b0.gds
     - 5c19fbc0493b
     - without dates
     - same without dates
   * - B0
     - 7_b0.v
     - ae7c692a7448
     - whole file
     - same file
   * - B0
     - 7_b0.spef
     - d94143e8dfc5
     - without dates
     - same without dates

``runs/release_hashes.csv`` holds the full hashes. After a fresh ``make gds
final-timing b0 THREADS=8`` you compare a build with them by

.. code-block:: sh

   python3 scripts/check_release_hashes.py --flow build/flow --record runs/release_hashes.csv

The check prints one line a file and a summary. It fails when a file differs,
when a file is missing or its GDS records or SPEF header can't be read, and when
the record has a line that it can't read, lacks a row or repeats one. It passed
8 of 8 on the rebuild and on signoff-9's build, and again after each change to
the flow scripts that A0 and B0 share with the compact derivative, last with the
closing ECO script of commit aaae0c3, and at commit f374460 (run hashes-3, in
the clean checkout of the derivative's release run signoff-compact-3, 8 min 39 s
at eight threads), after the derivative's power recovery stage was added to the
make include. At commit 6138c7c, after the derivative's port register skew
stages were added to the make include (no script that A0 or B0 reads changed),
it passed 8 of 8 on the existing build in ``build/flow`` (run hashes-4, 15 s):
no stage's inputs had changed, so nothing was rebuilt. At commit 3d3ef66, in
the clean checkout of the derivative's release run signoff-compact-5 (``build/``
linked to a folder emptied for that run, on a machine with no earlier build),
it rebuilt both from synthesis and passed 8 of 8 (run hashes-5, 19:58 to 20:07
UTC on 24 December 2026, eight threads), with A0's final timing at +64.3 ps of
setup and +2.5 ps of hold at FF and B0's at +64.3 and +0.9 ps, as in signoff-9.
After the repair round changed the RTL, ``make check-release-hashes`` builds
release 1.0 from its own commit: it extracts 5d1e9d5 with ``git archive`` into
``build/release_source`` and runs ``make gds final-timing b0 THREADS=8`` there.
At commit d9a3219 it rebuilt both from synthesis and passed 8 of 8 (run hashes-6,
08:27 to 08:35 UTC on 25 December 2026, beside B0's sign-off command), with
release 1.0's final timing (A0 +64.3 ps of setup and +2.5 ps of hold at FF, B0
+64.3 and +0.9 ps). On its bad input, the stand-in
flow folder ``tests/cases/release_flow`` with
``tests/cases/release_hashes_altered.csv``, it fails with ``7_b0.v differs``.

The hashes hold for eight threads and for the tool versions in
``tools/README.rst``. Other thread counts were not tried, and the routed
databases and hand-off views are not recorded.
