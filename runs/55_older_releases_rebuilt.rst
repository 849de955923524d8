==================================================
Run 55: The layouts of releases 1.1 to 1.3 rebuilt
==================================================

To show that the earlier releases stay rebuildable from their commits, five
layouts were rebuilt on this machine in fresh clones of the commits that the
release notes name, each with an empty build folder and an empty home::

   git checkout <commit>
   make final THREADS=4 OUTLINE=<outline>

Release 1.1's Makefile has no outline variable and builds its one outline
whatever ``OUTLINE`` says.

Each make ended with status 0, and each routed DEF came out byte for byte
that of the run that the release signed off:

=======  =======  =============  ==========  ===================  ==============
Release  Commit   Outline        Time        Routed DEF (sha256)  Same as
=======  =======  =============  ==========  ===================  ==============
1.1      aa25a03  release 1.1's  8 min 9 s   8ec1d2c9...          runs 28 and 32
1.2      fc31d2e  release 1.1's  6 min 26 s  8ec1d2c9...          runs 28 and 32
1.2      fc31d2e  compact        7 min 9 s   c5717c89...          runs 30 and 33
1.3      0a580b0  release 1.1's  6 min 17 s  9c12b6a1...          runs 39 and 41
1.3      0a580b0  compact        8 min 39 s  25816cef...          runs 40 and 42
=======  =======  =============  ==========  ===================  ==============

The rebuilds ran at 4 threads beside the sign-off of run 51; the runs that
they repeat were made at 8 threads, and run 28 also at 4 and 6.

Only the layouts were rebuilt. Neither the sign-off, the own checks nor the
hand-off views of these commits were run again here, so the verdict lines of
those releases are still those of their own runs.
