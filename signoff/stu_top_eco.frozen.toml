# Generated from the ECO patch stage's lists: make eco-frozen
[frozen]
start = "build/stu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_cdc.apb_stall_word*",
    "u_cdc.stall_clear*",
    "u_cdc.stall_hold*",
    "u_drain.head_seen*",
    "u_drain.offered_seen*",
    "u_drain.reset_stalls_high*",
    "u_drain.reset_stalls_low*",
    "u_drain.stall_count*",
    "u_drain.u_stalls_high_gate.u_icg*",
    "u_drain.u_stalls_low_gate.u_icg*",
    "_12283_",
    "_12460_",
    "_12461_",
    "_12462_",
    "_12464_",
    "_12465_",
    "_12466_",
    "_12467_",
    "_12468_",
    "_12469_",
    "_12470_",
    "_12471_",
    "_12479_",
    "_12480_",
    "_12481_",
    "_12483_",
    "_12485_",
    "_12486_",
    "_12487_",
    "_12488_",
    "_12490_",
    "_12491_",
    "_12492_",
    "_12493_",
    "_12494_",
    "_12496_",
    "_12499_",
    "_12508_",
    "_12509_",
    "_12511_",
    "_12513_",
    "_12514_",
    "_12515_",
    "_12516_",
    "_12517_",
    "_12518_",
    "_12519_",
    "_12520_",
    "_12521_",
    "_12523_",
    "_12524_",
    "_12526_",
    "_12527_",
    "_12528_",
    "_12530_",
    "_12531_",
    "_12532_",
    "_12533_",
    "_12534_",
    "_12535_",
    "_12536_",
    "_12537_",
    "_12538_",
    "_12539_",
    "_12540_",
    "_12541_",
    "_12542_",
    "_12543_",
    "_12544_",
    "_12545_",
    "_12546_",
    "_12548_",
    "_12549_",
    "_12550_",
    "_12551_",
    "_12552_",
    "_12553_",
    "_12554_",
    "_12555_",
    "_12556_",
    "_12557_",
    "_12558_",
    "_12559_",
    "_12560_",
    "_12561_",
    "_12562_",
    "_12563_",
    "_12564_",
    "_12565_",
    "_12566_",
    "_12567_",
    "_12568_",
    "_12569_",
    "_12570_",
    "_12571_",
    "_12572_",
    "_12573_",
    "_12574_",
    "_12575_",
    "_12576_",
    "_12577_",
    "_12578_",
    "_12579_",
    "_12580_",
    "_12581_",
    "_12582_",
    "_12583_",
    "_12584_",
    "_12585_",
    "_12586_",
    "_12587_",
    "_12588_",
    "_12589_",
    "_12590_",
    "_12591_",
    "_12592_",
    "_12593_",
    "_12594_",
    "_12595_",
    "_12596_",
    "_12597_",
    "_12598_",
    "_12599_",
    "_12600_",
    "_12601_",
    "_12602_",
    "_12603_",
    "_12604_",
    "_12605_",
    "_12606_",
    "_12607_",
    "_12608_",
    "_12609_",
    "_12610_",
    "_12611_",
    "_12614_",
    "_12615_",
    "_12616_",
    "_12617_",
    "_12618_",
    "_12619_",
    "_12620_",
    "_12621_",
    "_12622_",
    "_12623_",
    "_12624_",
    "_12625_",
    "_12626_",
    "_12627_",
    "_12628_",
    "_12629_",
    "_12630_",
    "_12631_",
    "_12632_",
    "_12633_",
    "_12634_",
    "_12635_",
    "_12636_",
    "_12637_",
    "_12641_",
    "_12645_",
    "_12649_",
    "_12650_",
    "_12651_",
    "_12655_",
    "_12659_",
    "_12660_",
    "_12664_",
    "_12668_",
    "_12669_",
    "_12673_",
    "_12677_",
    "_12678_",
    "_12682_",
    "_12683_",
    "_12687_",
    "_12691_",
    "_12695_",
    "_12696_",
    "_12700_",
    "_12704_",
    "_12705_",
    "_12709_",
    "_13460_",
    "_15630_",
    "hold6859",
    "hold7117",
    "rebuffer4207",
    "rebuffer4584",
    "rebuffer4585",
    "rebuffer4588",
    "rebuffer5251",
    "rebuffer5384",
    "rebuffer5385",
    "rebuffer5388",
    "rebuffer5391",
    "rebuffer5392",
    "rebuffer5422",
    "rebuffer6267",
]
reason = "release 1.2 is an ECO on the routed top of release 1.1: the new registers and clock gates are the only sinks added to the clock tree, on its leaves, and the gates of the changed cones that nothing reads any more are the only cells removed"
