Top global-route setup
======================

The top's global route ended at -10.9 ps at SS on route 14 and 15, while
detailed routing met +13.6 ps. The stage's repair itself stopped at
-7.7 ps; hold repair then added 7,373 buffers and the reroute around them
took another 3 ps. The misses are of two kinds:

* Host outputs of the snoop, configuration and credit merges and the BIRsp
  entry gates (-10.9 ps on ``host_bisnp_valid[2]``). Which endpoints miss
  changes from run to run.
* The device valids ``devN_cpl_valid[0]`` into ``u_port4`` to ``u_port6``
  (-3.4 to -7.3 ps). The data path is the input buffer and a short wire
  (24.5 ps). The budget counts from the top's registers, whose latency the
  global route's estimate puts at 573 ps against 522 ps extracted after
  detailed routing, while the partition's clock pin moves far less (246 to
  281 ps). Repair cannot mend it, and it is gone once the tree is
  extracted.

Two attempts, each from the clock tree of route 15:

======================================  ==========  ==========  ==========
figure                                  route 15    margin      second
                                                    15 ps       repair
======================================  ==========  ==========  ==========
setup after global route (SS)           -10.9 ps    -18.9 ps    -8.6 ps
failing endpoints after global route    34          17          15
gcell edges over after repair           26          19          21
setup after detailed route (SS)         +13.6 ps    +8.5 ps     +15.8 ps
hold after detailed route (FF)          +5.6 ps     +7.3 ps     +5.3 ps
======================================  ==========  ==========  ==========

* A setup margin of 15 ps at the clock tree and global route made the tree
  stage end at -39.6 ps and the global route at -18.9 ps; the repair spent
  its effort on the BIRsp route's buffers and left the top 5 ps worse after
  detailed routing. Not kept.
* A second setup repair on the routes already repaired for hold (commit
  7b6ff3b) takes back the 3 ps that hold repair costs and more, and detailed
  routing ends 2.2 ps better. Kept, as top route 16.

After release 1.1 the row ``fch_top_groute_setup`` stood at -8.6 ps. The
device valids' share of it follows the estimate of the top's clock wires at
global route. Two more attempts followed, each rebuilt from global placement
in a copy of the release 1.1 build folder at four threads. Both gave the
release's placement and clock tree again, bit for bit, so they differ from
release 1.1 only from the global route on.

* Reference re-read (local branch probe-reference, f5d6c34). The port
  delays count from the register whose clock arrives nearest the mean
  (``at_mean_arrival`` in the SDC). Every stage read the SDC before it set
  any parasitics, so that register was chosen on the cells' delays alone.
  The probe reads the SDC again each time a stage behind the tree sets new
  parasitics. The reference moved, but it stood near the mean either way.
* Estimates from the extraction rules (16aea5d, kept). The global route
  stage names the kit's extraction rules, and the place-and-route tool's
  estimates then foretell the extraction from them in place of the
  platform's resistance and capacitance for each layer (tools/, the top's
  hook). A least-squares fit of the routed top's extraction
  (``scripts/rc_fit.py`` on the route stage's DEF and SPEF of the release
  1.1 build: 27,584 signal nets, 499 clock nets and 21 clock nets with the
  tree's double-spacing rule, each over 20 um, capacitance against wire
  length by layer) put the signal nets within 4% of the platform's
  capacitance on M3 to M5 (9% under on M6, 7% over on M2), and the
  double-spaced clock nets 16% under it on M5 and 24% under on M6, which
  one value for each layer cannot express.

==========================================  ==========  ==========  ==========
figure                                      release     reference   estimates
                                            1.1         re-read     from the
                                                                    rules
==========================================  ==========  ==========  ==========
register clock mean after global route      570.1 ps    568.5 ps    519.4 ps
register clock mean after detailed route    522.9 ps    521.9 ps    521.7 ps
partition clock pins after global route     276 to 295  276 to 295  245 to 254
partition clock pins after detailed route   246 to 256  246 to 255  246 to 255
setup after global route (SS)               -8.6 ps     -8.9 ps     +4.7 ps
failing endpoints after global route        15          11          0
gcell edges over, first route               15          15          17
gcell edges over after repair               21          12          13
setup after detailed route (SS)             +15.8 ps    +13.1 ps    +19.5 ps
hold after detailed route (FF)              +5.2 ps     +5.6 ps     +7.8 ps
router markers after detailed route         0           0           0
instances                                   118,165     117,982     113,523
cell and macro area                         98,196 um2  98,242 um2  97,784 um2
==========================================  ==========  ==========  ==========

The clock means and pin arrivals after global route are the flow's
estimates; those after detailed route are on the extracted wires. The
re-read leaves the global route where it was and detailed routing 2.7 ps
worse, and was not kept. With the estimates from the rules the global
route's clock latency is within 2.3 ps of the extracted one, the device
valids meet, and the repair no longer pays for misses that the extraction
does not have: 4,642 fewer instances and 412 um2 less area, with better
setup and hold after detailed routing. It is the layout of release 1.2.
