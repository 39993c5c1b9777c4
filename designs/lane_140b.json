{
    "top": "bronzite_lane",
    "files": [
        "build/r140b/src/rtl/common/*.sv",
        "build/r140b/src/rtl/lane/*.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 7.142,
            "target_ns": 7.142
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "bench": {
        "top": "bronzite_tb",
        "files": [
            "build/r140b/src/rtl/chip/*.sv",
            "build/r140b/src/tb/*.sv"
        ],
        "inc": [],
        "data": [
            "tests/cases"
        ],
        "seconds": 40,
        "instance": "dut.g_lane[0].u_lane",
        "plusargs": [
            "+test=workload",
            "+test=saturate +floor",
            "+test=streams",
            "+test=emergency",
            "+test=remap",
            "+test=egress",
            "+test=core_reset",
            "+test=if_reset",
            "+test=rst_n",
            "+test=spi",
            "+test=errors",
            "+test=rate"
        ]
    },
    "spec": "doc/specification.rst",
    "model": "model/bronzite/lane.py",
    "macros": [
        "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "RM_IHPSG13_1P_256x32_c2_bm_bist",
        "RM_IHPSG13_1P_64x64_c2_bm_bist",
        "sg13g2_IOPadIn",
        "sg13g2_IOPadOut4mA",
        "sg13g2_IOPadOut16mA",
        "sg13g2_IOPadTriOut16mA"
    ],
    "platform": "ihp-sg13g2",
    "flow": {
        "config": "flow/grade140b/grade140b.mk",
        "sdc": [
            "constraints/lane_140_func.sdc"
        ]
    },
    "goal": null,
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
