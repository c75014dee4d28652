Top: clock of the configuration scan chain's ports
==================================================

The early sign-off run on the first placed top failed its crossing check:

.. code-block:: text

   fail crossings/func: clk to cfg_clk: no bound on the paths to
        u_reg_port_cfg.xfer_addr[15]$_DFFE_PP_/SI

All scan ports had their budget on ``clk``, but chain 0 holds the 75 flops of
the ``cfg_clk`` domain. Its input was therefore a ``clk`` to ``cfg_clk``
crossing, and the functional mode's false path from the scan inputs left that
crossing without a bound. The constraints now give chain 0's ports their
budget on ``cfg_clk`` and the other chains' on ``clk``. The next early run
passed ``constrained`` and ``exceptions``.

The run also showed that every port needs its driver and load, and the scan
ports their shift-mode budgets, in the sign-off configuration. These still
fail ``sdc`` until the configuration lists them.
