# Settings that go with layout_bad.def, in the form of flow/config.mk
export CORE_AREA = 9.6 7.56 4074.72 1024.38
export MACRO_ROW_HALO = 8
export SCAN_CHAINS_CLK = 8
export SCAN_SYNC_FIRST = *.meta$$*
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
