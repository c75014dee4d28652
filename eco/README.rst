Functional ECO patches
======================

A patch here (``*.patch``, for ``patch -p1`` from the project's root, on
``rtl``, ``tb``, ``model``, ``doc`` or ``design.json``) is a functional
change to be made on the routed top of the present release without a new
layout. ``make eco-gds`` applies the patches to a copy of the sources in
``build/eco/src``, synthesizes the copy and moves the changed registers'
fan-in cones into the routed top (``eco.mk``; the stages are described in
the tools page). ``signoff/gce_top_eco.toml`` signs off the result against
the routed top as its frozen start.

Release 1.1's patches (the REMAINING register) are folded into the sources
of release 1.2, so this folder holds no patch now, and CI runs no ECO step.
