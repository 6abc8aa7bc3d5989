.. ============================================================================
.. runs.rst : table of the implementation runs
.. ============================================================================

#########
Run table
#########

Each row is one run that decided something. Slack is setup at ss_100C_1v60,
and hold is the worst over the modes at ff_n40C_1v95 where a clock tree
exists. Area is the standard-cell area, with taps in the flow's figures
(R02 to R04, R07, R08, R10, R12, R24) and without them in sign-off's (R05, R06,
R09, R11, R13, R19, R20, R21, R21T, R22T, R22, R23T, R23, R23D, R25). R20S4's figures are its route stage's, before the
repair stage, which it did not pass, and so are R21F's, whose repair stage
stopped with 567 router violations.
Overflow is the first global route's, in tracks. A dash marks a figure that the stage does not give.
The commit is that of the RTL; runs R16 to R20, R21T, R21F, R22T, R22 and R23D are of the derivative noia_rake8,
whose RTL is release 1.2's with the patches of eco/ and derivative/.

======  ============================  =============  =========  ========  =========  ===========  =====  ===========  ===========
Run     Stage reached                 Commit         WNS (ns)   TNS (ns)  Hold (ns)  Overflow     DRC    Area (um2)   Record
======  ============================  =============  =========  ========  =========  ===========  =====  ===========  ===========
R01     synthesis, 3/4/5 per bank     b18583e        --         --        --         --           --     513,935      R01
R02     detailed placement (4/bank)   b18583e        -2.560     -114.0    --         28% of die   --     655,635      R02
R03     detailed placement (3/bank)   16fea82        +0.273     0.00      --         871          --     --           R03
R04     routed, main 5                6062852        +0.526     0.00      +0.130     1,933        0      654,355      R04
R05     sign-off, main 1 layout       560ba3a        +0.561     0.00      -1.144     --           0      628,670      R05
R06     whole sign-off, main 5        6062852        +0.526     0.00      +0.120     --           0      629,620      R06
R07     rebuilt, partial sign-off     6062852        +0.377     0.00      +0.123     1,667        0      651,049      R07
R08     closure trials, routed        6062852        +0.601     0.00      +0.133     545          0      668,959      R08
R09     release 1.0, whole sign-off   6062852        +0.706     0.00      +0.112     545          0      647,524      R09
R10     clock-power trials, routed    7abc0f5        +0.465     0.00      +0.131     743          0      648,862      R10
R11     release 1.1, whole sign-off   7abc0f5        +0.585     0.00      +0.122     763          0      628,047      R11
R12     latency trials, routed        7abc0f5        +0.532     0.00      +0.102     512          0      650,984      R12
R13     release 1.2, whole sign-off   7abc0f5        +0.532     0.00      +0.102     512          0      630,107      R13
R14     release 1.3, ECO sign-off     ed2ecea        +0.078     0.00      +0.103     --           0      639,214      R14
R15     release 1.3.1, ECO sign-off   ed2ecea        +0.127     0.00      +0.103     --           0      639,277      R15
R16     noia_rake8, placement (b)     b96903b        +0.530     0.00      --         4,791        --     --           R16
R17     noia_rake8, first full pass   b96903b        +0.373     0.00      +0.104     4,791        2      842,299      R17
R17F    noia_rake8, frozen outline    b96903b        +0.069     0.00      +0.101     2,578        2      821,359      R17
R18     noia_rake8, closure layout    b96903b        +0.185     0.00      +0.092     --           0      --           R18
R19A    noia_rake8, no route taps     b96903b        +0.109     0.00      +0.123     3,098        0      850,617      R19
R19D    noia_rake8, (d) tree stage    b96903b        +0.106     0.00      --         23,784       --     --           R19
R19     noia_rake8, release 2.0       b96903b        +0.015     0.00      +0.122     3,098        0      850,422      R19
R20S4   noia_rake8, designed top      b96903b        +0.336     0.00      +0.135     3,098        0      --           R20
R20     noia_rake8, release 2.1       b96903b        +0.105     0.00      +0.123     3,098        0      850,681      R20
R21     release 1.3.2, ECO sign-off   5f75e49        +0.228     0.00      +0.103     --           0      641,360      R21
R21T    noia_rake8, corrected trial   5f75e49        +0.151     0.00      +0.116     --           0      840,118      R21
R21F    noia_rake8, fresh build       5f75e49        -0.184     -0.31     --         0            --     --           R21
R22T    noia_rake8, band mouth trial  5f75e49        +0.605     0.00      +0.112     0            0      826,890      R22
R22     noia_rake8, release 2.2       5f75e49        +0.553     0.00      +0.116     0            0      825,553      R22
R23T    release 1.3.3, ECO trial      9f3b8ae        +0.314     0.00      +0.101     --           0      641,380      R23
R23     release 1.3.3, ECO sign-off   9f3b8ae        +0.277     0.00      +0.103     --           0      640,850      R23
R23D    noia_rake8, release 2.3       9f3b8ae        +0.290     0.00      +0.118     0            0      844,231      R23
R24     release 1.3.3, ECO route      9f3b8ae        +0.186     0.00      +0.122     --           0      661,569      R24
R25     release 1.3.4, ECO sign-off   9f3b8ae        +0.391     0.00      +0.100     --           0      640,305      R25
======  ============================  =============  =========  ========  =========  ===========  =====  ===========  ===========
