# patch  target  run  message that the run must fail with
id-stages-fixed stages3 errors stages field 5, expected 3
id-revision bench errors revision field 0, expected 1
id-latency bench errors L field 9357, expected 9359
id-reserved bench errors bits 31:30 and 15:8 must read 0
id-unmapped bench errors APB read of 0x0c answered with apb_pslverr
id-write-error bench errors APB write of 0x0c answered with apb_pslverr
id-unaligned bench errors read of offset 0x0e: pslverr 0
id-writable bench errors ID after a write of ones: ID reads 0xffffffff
id-after-presetn bench restarts ID read in the first APB cycle after apb_presetn
id-after-rst-n bench restarts ID read in the first APB cycle after rst_n
saturated-at-254 bench restarts SATURATED set below 255
saturated-found-only bench restarts SATURATED not set by the event that brought it there
saturated-reached-only bench restarts after clip events that found the output clip counter at 255
saturated-no-clear bench restarts the writes never fell on both sides of a clip event
saturated-any-write bench restarts STATUS after a write of one to every other bit
saturated-counter-clear bench restarts STATUS ten slots after the output clip counter was cleared
saturated-cleared-by-error bench restarts STATUS reads 0x4, expected 0xc after the early strobe
saturated-clear-wins probe restarts after a write-one-to-clear and an event at one edge on bits 0x8
saturated-clear-sets bench restarts the event counted from 0 set SATURATED
saturated-kept-at-presetn bench restarts registers after apb_presetn
saturated-cleared-at-rst-n bench restarts register 0x08 changed at rst_n
