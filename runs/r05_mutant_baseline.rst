r05: the mutant build could not start
=====================================

Sign-off's mutant check first runs every testbench run on the RTL as the
synthesis front end reads it, in Verilator, with no mutant on. With the RTL of
commit 7c1fb14 the core_reset run failed there and passed everywhere else
(Verilator and the four-state simulator on the RTL):

.. code-block:: text

   ERROR cycle 940 (1043884): response or drain output not 0 in edge 2 of a core reset:
   rsp_valid 1 drain_valid 1

A probe in the testbench showed the gate ``core_rst_n & ...`` in front of
``drain_valid`` still at 1 at the sampling edge, while ``core_rst_n`` had been 0
for half a cycle: the simulator had not evaluated that gate since the run task
changed the pin between edges. The reg_reset run failed the same way on
``cfg_ack``, and gate simulation of the synthesized netlist on the readies.
The testbench now drives each reset pin from a register at the rising edge of
its own clock, as a reset synchronizer outside the block would, and its run
tasks wait for the pin to follow. The response and drain output registers also
clear on the reset pin in a block of their own. With both changes the mutant
build's baseline passes (commit febcac6).
