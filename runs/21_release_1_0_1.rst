Release 1.0.1: repeatable GDS, revision B's full DRC, small picture
===================================================================

Release 1.0.1 changes no RTL and no layout. This record covers the GDS
step, the kit's extra DRC rules on revision B, and the README's picture.
The final timing and the hand-off constraints are in *Run records*, Final
timing against sign-off.

Layouts
-------

Both layouts were built again in this session with the flow of this
release, at its fixed seed and thread count, and their final DEFs have the
release run's MD5:

======== ==================================== =========================
Revision Final DEF, MD5                       Release run (commit fe3f169)
======== ==================================== =========================
A        ``a94e2c9b1f4be267232881b9be679f3d`` the same (run 23)
B        ``48fcefb041f99a42e50585675830bb82`` the same (run B10)
======== ==================================== =========================

The finishing stage ran again after its settings changed (the final report's
hook was taken out) and gave the same DEFs. So the whole sign-offs of
release 1.0 stand for these layouts.

Fresh clone
-----------

A clone of commit ``ec03f03``, the release commit, with ``build/`` a link to
an empty folder, built both revisions side by side (``make synth``, ``make
gds views``; ``make revb-source``, then the same in revision B's copy) and
then ``make handoff``, from 03:25 to 03:38 on 24 December 2026. Its final
DEFs have the MD5 above, and both ``MANIFEST.csv`` files equal those of the
working build byte for byte (SHA-256 ``30a27b6a878e...`` and
``b48380cd2407...``), so every hand-off file of the release notes, the GDS,
the parasitics and the constraints among them, is rebuilt exactly from the
commit. The commits after ``ec03f03`` up to the release commit change the
CI's steps, add the final checks' make target and rename one make variable
(*Run records*, CI on the flow's own final checks); none of them touches a
layout stage, the views or the hand-off.

GDS dates
---------

The release notes of 1.0 gave a GDS hash that differed from an earlier build
of the same DEF. The stream-out writes the build's time into the library's
``BGNLIB`` record and into every cell's ``BGNSTR`` record, each as two dates
of six 16-bit fields, and in every build read here all of them carried one
and the same second. ``scripts/gds_dates.py compare`` masks those records
and hashes the rest.

Two builds of run 23's DEF, about ten minutes apart on this machine:

================================ ======================================================================
File                             SHA-256
================================ ======================================================================
first build, as streamed         ``b06242bd1d829ea9b7ac8729154bd65ce2808e1b6910756264d8b7e2aeded135``
second build, as streamed        ``a04d487933e5e778a0ea995ffe9f0b3c4eb16373b6a39060095a5bc054ec9511``
both, dates masked               ``634d63c0d7934f555f622810685fb2f938886f496972bfa6db5a133ecbdd5681``
================================ ======================================================================

The two streamed files differ in 670 bytes, all inside the 335 dated
records. With the dates masked they are equal, so the dates are the whole
cause.

The GDS step now writes ``rsse.gds`` (the file that sign-off and the hand-off
read) with ``scripts/gds_dates.py clear``: every date set to zero, as KLayout
writes them with its timestamps off (checked on a one-cell layout written
both ways). A second build of each revision gave the same file: revision A
``634d63c0d793...`` twice and revision B
``af7464ff6e6371cb6e5e7e2362bfd108deecbafe83846174c2e0be4b09537e78`` twice.

The release GDS files themselves are not kept on this machine, so no XOR
against them could be run. Their manifest hashes are. ``scripts/gds_dates.py
find`` dates the cleared stream with one time in every record, for each
second of a window, and looks for the release hash:

.. code-block:: text

   gds_dates: build/layout/final/rsse.gds: 335 dated records, trying 4921 seconds from 2026-12-23T06:08:00 on 10 processes
   gds_dates: dated 2026-12-23T06:24:04 in every record, SHA-256 9a7fa469db5013207426512dfe2e65f350e52e83ff0c4da5c07221cc7ad24b97

   gds_dates: build/revb/build/layout/final/rsse.gds: 336 dated records, trying 4921 seconds from 2026-12-23T06:08:00 on 8 processes
   gds_dates: dated 2026-12-23T06:24:00 in every record, SHA-256 961ba82d9d580d4c0756e26d7822c4672e493fec340f50e95b5610a6f9c3b1d7

Both are release 1.0's manifest hashes (``9a7fa469db50`` and
``961ba82d9d58``). So this release's GDS of each revision is byte for byte
the release GDS with its dates set to zero: it has the same shapes, and
revision A's extra DRC verdict on the release GDS carries over to it. The
check fails as it should on a bad input: the same search for a made-up hash
prefix over 11 seconds ended with exit 1 ("no second ... gives a SHA-256
starting with deadbeef0000"), a stream that was not cleared with exit 2
("its dates are not cleared"), and a stream cut short at 60 bytes with exit 2
("stream ends inside a record").

Extra DRC rules on revision B
-----------------------------

Run on this release's revision B GDS (``af7464ff6e63...``, the B10 release
GDS with its dates cleared, above), in revision B's copy. Nothing of the
DRC's size ran beside it, but it was not alone: in its first hours ran
sign-off's timing check on revision B (``--only slack -j 2``, about 6 GB),
the GDS hash search on eight processes, and the timing and hand-off sessions
of this release, up to three of about 3 GB at a time. Free memory stayed
above 4 GB where it was read.

.. code-block:: text

   signoff run signoff/rsse_extra_drc.toml --only drc -j 3 -D revision=b --out OUT

It ran from 01:25 to 03:21 (the drc check 6,925 s, 1 h 55 min) and passed:
the GDS holds every shape and cell of the database, and the 862 KLayout
rules, the kit's extra rules among them, found zero markers in every part.
The verdict line was ``PASS drc 3 of 3 items passed`` under ``SIGNOFF
PARTIAL``, as any ``--only`` run ends. The parts ran three at a time on one
core each; the memory is KLayout's own figure at each part's end:

=============== ========== ============= ======================================
Part            Seconds    Memory, GB    Rules
=============== ========== ============= ======================================
extra 0          5,744      9.6          194 rules, the longest part
extra 1            744      2.4          LU.a
extra 2          2,079      3.6          LU.d
extra 3          2,159      4.6          LU.d1
extra 4          1,871      6.5          LU.c, LU.c1
extra 5          1,324      7.2          93 rules
front end          964      7.9          main deck, front-end tables
back end         1,105      5.4          main deck, metal tables
wells              701      3.7          main deck, well tables
=============== ========== ============= ======================================

The parts ran 2 to 2.6 times faster than revision A's did on 23 December; the
rules and the GDS size are alike, so the difference is the machine's. The
SRAMs are black boxes here, as in the whole sign-off, and the density rules
were not run. So both revisions' GDS files of this release pass the kit's
full deck apart from density: revision B by this run, revision A by its run
on the release GDS, which is this release's GDS but for the dates (above).

README picture
--------------

``doc/layout.png`` was drawn 1600 pixels wide with the routing shown, 2.6 MB.
``make readme-picture`` now draws the routed picture of the final DEF 1000
pixels wide and cuts its colours to 32 with ImageMagick: 1000 x 756 pixels,
138,689 bytes, from run 23's final DEF (MD5 above). The SRAM rows, the
channels between them, the notch, and the pin groups on the west edge, the
south edge and the notch's edges can be told apart in it; the cell rows
between the SRAM rows are a single colour at this size.
