Coverage
========

The sign-off command's coverage check runs every run of a level's testbench
with line and branch coverage on the RTL, and asks for 90% of lines and 90%
of branches at each level. Each module counts once however often it is
instantiated, so the top's figures include the partition's RTL once, beside
the top's own modules.

We ran it on commit 0d41b50, with the benches as they stand there (twelve
runs each):

    signoff run signoff/fch_port.toml --only coverage -j 4 --out build/cov/port0
    signoff run signoff/fch_top.toml --only coverage -j 4 --out build/cov/top0

Every run of both benches ended in BENCH PASS in these runs.

Figures
-------

=========  ================  =================  ===================  ========
level      run               lines              branches             time
=========  ================  =================  ===================  ========
fch_port   ``cov/port0``     566 of 567,        276 of 278,          84 s
                             99.8%              99.3%
fch_top    ``cov/top0``      875 of 876,        348 of 351,          269 s
                             99.9%              99.1%
=========  ================  =================  ===================  ========

Both levels pass with a wide margin, so the benches were not changed and no
code is excluded. The command counted 4 points at the partition and 5 at the
top as constant or switched off by parameters, and left them out.

What is not reached
-------------------

``coverage/uncovered.txt`` lists three points:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - place
     - point
     - why no run reaches it
   * - ``port_cfg``, ERR_COUNT update
     - the branch that saturates the count at 2^32 - 1
     - it needs 2^32 failed headers, over two thousand million cycles at
       two a cycle
   * - ``port_egress``, pending failed-header credits
     - the arm that holds a key's count at 254 or more
     - a host that keeps to its credits leaves at most its static and pool
       credits of one class unreturned, 190 at the widest CREDIT fields
   * - ``top_spine``, BIRsp output register
     - the arm that loads the register from the spine's BIRsp queue
     - the queue is written only while the partition's ``birsp_ready`` is
       low, which it is only in reset and in the cycle after, and no run
       has a BIRsp in the spine's last stage then

The first two are the same limits that leave the ERR_COUNT and saturation
mutants alive (see "Mutants", section Survivors left). For the third we did
not work out whether the order in which the spine stages and the partition
leave reset lets a BIRsp reach the spine's last stage while the partition's
ready is still low. It is either unreachable or a case that the top
testbench lacks (a BIRsp that meets a partition just leaving reset), so it is
reported rather than excluded.

Not run
-------

The mutant check was not rerun, because neither bench changed. Its figures
stay those of "Mutants": 28 of 30 and 14 of 20 at the partition, 27 of 30
and 16 of 20 at the top. Toggle coverage was not measured, since every
module has procedures and branches.
