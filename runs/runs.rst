.. ============================================================================
.. runs.rst : table of the implementation runs
.. ============================================================================

#########
Run table
#########

Each row is one run that decided something. Slack is setup at ss_100C_1v60
unless the stage has a clock tree, and hold is at ff_n40C_1v95. Area is the
standard-cell area including taps. Overflow is the trial global route's, in
tracks. A dash marks a figure that the stage does not give.

======  ==========================  =============  =========  ========  =========  ===========  =====  ===========  ===========
Run     Stage reached               Commit         WNS (ns)   TNS (ns)  Hold (ns)  Overflow     DRC    Area (um2)   Record
======  ==========================  =============  =========  ========  =========  ===========  =====  ===========  ===========
R01     synthesis, 3/4/5 per bank   b18583e        --         --        --         --           --     513,935      R01
R02     detailed placement (4/bank) b18583e        -2.560     -114.0    --         28% of die   --     655,635      R02
R03     detailed placement (3/bank) 16fea82        +0.273     0.00      --         871          --     --           R03
======  ==========================  =============  =========  ========  =========  ===========  =====  ===========  ===========
