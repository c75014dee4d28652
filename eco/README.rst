Functional ECO patches
======================

A patch here (``*.patch``, for ``patch -p1`` from the project's root, on
``rtl``, ``tb``, ``model``, ``doc`` or ``design.json``) is a functional
change made on the routed top of the present release in metal and vias
only. ``make eco-gds`` applies the patches to a copy of the sources in
``build/eco/src`` and synthesizes the copy, for the change's size and for
sign-off. The change's logic over the routed top's own signals
(``*_cone.sv``, with its input arrivals in ``*_cone.sdc``) is synthesized
onto the spare cells' masters, and the ECO stage builds it from spare cells
by the ports' binding (``*_binding.tcl``) and routes it (``eco.mk``, plan
section "Release 1.4: spare cells"). Terms that the routed top already
computes are read, not built again: ``*_taps.txt`` gives each as a function
of named registers, and ``scripts/eco_taps.py`` binds it to the net that
computes it, proved on every state of those registers. ``signoff/gce_top_eco.toml`` signs off
the result with release 1.4's routed top as its frozen start, base layers
included.

While this folder holds no patch, the flow, the hand-off, CI, ``make
checks`` and ``make signoff`` build and check the tile and the top alone,
and the ECO's targets are left out.

Release 1.4.1's change, ``STATUS`` bit 2 ``DROPPED`` (interface
specification, section "Dropped writes"), now stands in the sources: the
control registers, the bench, the reference model and its runs, the
interface specification, the plan and the review table. Its ECO files (the
patches, ``dropped_cone.sv``, ``dropped_cone.sdc``, ``dropped_taps.txt``
and ``dropped_binding.tcl``) are kept in release 1.4.1's commit, and ``make
release-1.4.1`` rebuilds its ECO top from them there.
