015 Release 1.0
===============

The release run was made on a clean clone of the release commit ea37d7c,
with an empty build folder and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12 TOP_SIGNOFF_JOBS=12
    make handoff

Both levels were rebuilt to GDS, both whole sign-off runs were made with the
release bars, every own check ran, and the hand-off folder was written. The
run exited 0::

    SIGNOFF PASS ric_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ric_top: 31 passed; not applicable: frozen, rebuilt, faults
    feed points: the committed files equal a fresh run on the routed layouts
    build/handoff: 22 files in MANIFEST.txt

The ``record`` check passed at both levels: the release run's main figures
lie within 2% of ``runs/signoff.csv``, which run 014 wrote from the layouts
of 109e3e3. The layouts are the same, and so are the figures: setup +1.716
and +1.756 ns, hold +0.052 and +0.101 ns (partition, top), static IR 0.082%
and 0.116%, 72.5 mW. The own checks gave the same results as in run 014
(flat timing +1.716 ns setup at the slow corner and +0.010 ns hold at the
fast corner, 112 boundary items, 0 antenna markers).

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules, and says so. They ran and passed on the same layouts in run
014. Density rules were not run by the sign-off (runs/013 ran them on a
copy).

Hand-off files (``build/handoff/``, each with its size and sha256 in
``MANIFEST.txt``):

=========================================  ===============
Files                                      Target
=========================================  ===============
``ric_top/ric_top.gds``                    ``gds-top``
``ric_top/ric_top.lef``, ``.v``            ``views-top``
``ric_top/ric_top_{slow,typ,fast}.lib``    ``views-top``
``ric_top/ric_top_{slow,typ,fast}.spef``   ``views-top``
``ric_top/ric_top_{func,shift}.sdc``       ``views-top``
``ric_part/ric_part.gds``                  ``gds-part``
``ric_part/ric_part.lef``, ``.v``          ``views-part``
``ric_part/ric_part_{slow,typ,fast}.lib``  ``views-part``
``ric_part/ric_part_{slow,typ,fast}.spef`` ``views-part``
``ric_part/ric_part_{func,shift}.sdc``     ``views-part``
=========================================  ===============
