include flow/config.mk
export MAX_ROUTING_LAYER = TopMetal1
