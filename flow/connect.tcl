# cells added by placement join the supply nets
global_connect
