Release 1.2 build
=================

Release 1.2 needs one ``make signoff`` from a clean checkout that builds and
signs off the three revisions. It was started in a fresh clone of commit
30ea9e8 at 07:54 on 2026-12-23, with ``build/`` linked to a folder under
/var/cache that held only the base's flow results and stage keys, copied
from the release 1.1 build. The base's flow, constraint and stage files are
those of release 1.1, and its stages were up to date by their keys::

  stages.py: synth is up to date
  ...
  stages.py: finish is up to date

A first clone in another folder found the keys stale from the placement
stage on, because the keys hold the work folder's path, and began routing
the base again; it was stopped and removed, and the clone was made again
in the release 1.1 build's folder, where every key held. ``make signoff``
then made the ECO round and the dma4 change again from their inputs and ran
the three sign-off runs side by side at 5 jobs each, with the project's own
scripts and the views after each.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ECO round 1 with its finish steps
     - 07:54
     - 08:04
   * - dma4 change with its finish steps
     - 08:04
     - 08:06

The round gave run 5's round again (189 cells changed, +0.220 ns by its
extraction), and the change gave the one moved input::

  dma4: the carry gate _41372_ (sg13g2_nand3_1) takes bit 0 on its pin C in place of bit 2

runs/signoff.csv held no row for revision dma4, so its sign-off run in
``make signoff`` could only end with a failed record check. It was stopped
at its start, and its whole run was made in the main checkout with
``--record`` on a database made from the same files (``signoff run
signoff/creede_tcm_dma4.toml --record -j 4``, from 07:55). Its own scripts
and views ran in the release build.
