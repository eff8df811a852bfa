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

The row ``fch_top_groute_setup`` stays open at -8.6 ps. The device valids'
share of it follows the estimate of the top's clock wires at global route,
so the next attempt is to bring that estimate to the extracted latency
(the layer resistance and capacitance used for the clock nets), which was
not tried.
