lane-clean-1: the lane rebuilt from an empty folder
===================================================

``make LANE_WORK=build/lane_clean lane-final`` at 6 threads, from the
committed files and an empty work folder, took 47 minutes to the GDS. The
final database and netlist are identical to those of ``lane-route-4``
(``cmp`` of ``6_final.odb`` and ``6_final.v``); the GDS differs only in its
time stamp. The lane's sign-off of ``lane-route-4`` (SIGNOFF PASS) therefore
stands for the rebuilt lane.
