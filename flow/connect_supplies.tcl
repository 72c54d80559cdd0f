# cells added by the flow join the supply nets
global_connect
