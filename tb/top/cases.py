SETS = ("smoke", "short", "ci", "glue", "full")

LEFT = 0
RIGHT = 1

# domain reset bits of DOMAIN_RESET
CORE = 0x01
TX = 0x02
SDRAM = 0x04
USB = 0x08
RX_LEFT = 0x10
RX_RIGHT = 0x20

# tx reset offsets in ns after a frame start on an idle estimator
AFTER_COMMIT = tuple(range(18000, 24500, 500))

# restart offsets in ns: one that ends a frame, then one early in the next frame
EARLY_PAIRS = ((2000, 1000), (10000, 4000), (20000, 7000), (30000, 2000), (5000, 5000),
               (15000, 3000), (25000, 6000), (35000, 4000))

# events and case fields are listed in doc/verification.rst
CASES = {
    # tables through the bridge, one macroblock, its result and its trace unit
    "smoke": dict(
        sets=("smoke", "short", "ci", "glue", "full"),
        frame="frame_3x2_sparse", macroblocks=1,
    ),

    # the same in 4:2:2, in no set, for the synthesized netlist
    "smoke_422": dict(
        frame="frame_3x2_chroma422", macroblocks=1,
    ),

    # both sides train and the restart handshake completes; no host traffic
    "link_up": dict(
        sets=("short", "ci", "full"),
        frame="frame_3x2_sparse", macroblocks=1, host=False, traffic=False,
        limit_us=1000,
    ),

    # a few macroblocks with one CRC error and one stall
    "short_errors": dict(
        sets=("short", "ci", "full"),
        frame="frame_3x2_sparse",
        events=[("corrupt", 2, 5), ("stall", RIGHT, 3, 20000), ("return_corrupt", 1)],
    ),

    # a frame begun on an idle estimator, and a tx reset 18 to 24 us later, around the commit of its
    # first macroblock and the arrival of the last record of the second; the next frame must be
    # exact
    "reset_tx_after_commit": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=26,
        events=[event for index, delay in enumerate(AFTER_COMMIT)
                for event in (("after_results", 12 * index), ("domain_reset", 12 * index, TX, delay))],
        expect_restart=True, count_restarts=True,
    ),

    # pairs of link restarts: one that ends a frame, then one 1 to 7 us into the next frame,
    # before its first macroblock reaches the commit unit, then two whole frames
    "restart_early_in_frame": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=33,
        events=[event for index, (first, second) in enumerate(EARLY_PAIRS)
                for event in (("link_restart", 6 + 24 * index, first),
                              ("link_restart", 12 + 24 * index, second))],
        expect_restart=True, count_restarts=True,
    ),

    # the same with tx resets
    "reset_tx_early_in_frame": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=33,
        events=[event for index, (first, second) in enumerate(EARLY_PAIRS)
                for event in (("domain_reset", 6 + 24 * index, TX, first),
                              ("domain_reset", 12 + 24 * index, TX, second))],
        expect_restart=True, count_restarts=True,
    ),

    # frame-start serial breaks of 2 to 101 in every second frame, each a single restart
    "serial_breaks": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=25,
        serial_gap=[(1 + 2 * index, gap) for index, gap in
                    enumerate((2, 37, 101, 5, 64, 90, 3, 50, 77, 11, 99, 24))],
        expect_restart=True, count_restarts=True,
    ),

    # several rows, two slices (the second mid-row and all-nonzero), two frames
    "frame_6x3": dict(
        sets=("full",),
        frame="frame_6x3_two_slices", frames=2,
    ),

    # 25 % frames at the stated rate never raise stop
    "rate_25": dict(
        sets=("full",),
        generate=dict(width=20, height=4, seed=7, slices=[(0, 26, 0.25), (50, 30, 0.25)]),
        pace_ns=13889, expect_no_stop=True,
    ),

    # wide pair skew (deskew by words) and large drift on both sides
    "skew_drift": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", skew_ui=9.0, left_ppm=300, right_ppm=-300, window_ps=500,
    ),

    # CRC errors on every record kind, both sides, and a framing error
    "crc_errors": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=2,
        events=[("corrupt", 0, 27), ("corrupt", 0, 28), ("corrupt", 1, 0), ("corrupt", 1, 26),
                ("corrupt", 2, 24), ("corrupt", 2, 25), ("corrupt", 7, 13), ("garbage", LEFT, 4, 1),
                ("corrupt", 6, 27)],
    ),

    # chosen modes on one side while the chroma candidate that it names is resent on the other
    "replay_named_candidate": dict(
        sets=("full",),
        frame="frame_3x2_sparse",
        named_replay=2,
    ),

    # a resent record at the first macroblock of the mid-row slice
    "replay_slice_start": dict(
        sets=("full",),
        frame="frame_6x3_two_slices",
        events=[("corrupt", 9, 0), ("corrupt", 9, 26)], force_sides=[(9, 0, LEFT), (9, 26, RIGHT)],
    ),

    # the NAK of a CRC error is lost on the return link, the partner's replay timer recovers
    "lost_nak": dict(
        sets=("full",),
        frame="frame_3x2_sparse",
        events=[("corrupt", 1, 3), ("lose_nak", 0)],
    ),

    # the partner's ACKs are lost for a while, the return replay timer resends
    "lost_ack": dict(
        sets=("full",),
        frame="frame_3x2_sparse", replay_timeout_us=8,
        events=[("drop_control", 2, 40000)],
    ),

    # result records corrupted on the return link
    "return_errors": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=2,
        events=[("return_corrupt", 0), ("return_corrupt", 3), ("return_corrupt", 4),
                ("return_corrupt", 10)],
    ),

    # one side retrains while the other runs ahead
    "retrain_right": dict(
        sets=("full",),
        frame="frame_6x3_two_slices", chosen_waits=False,
        events=[("garbage", RIGHT, 3, 6)],
    ),

    # one side stalls for long enough that the other fills every slot
    "stall_right": dict(
        sets=("ci", "full"),
        frame="frame_6x3_two_slices", chosen_waits=False,
        events=[("stall", RIGHT, 3, 100000)],
    ),

    # a partner that ignores stop is held back by the slot window
    "ignore_stop": dict(
        sets=("full",),
        frame="frame_6x3_two_slices", obey_stop=False,
    ),

    # run cleared and set again in mid-frame raises stop, nothing is lost
    "stop_pause": dict(
        sets=("full",),
        frame="frame_3x2_sparse",
        events=[("run_pause", 2, 30000)],
    ),

    # partner reload between the last candidate and the chosen modes on the other side
    "reload": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=3, chosen_opposite=True,
        events=[("reload", 8, 26, 5000)], expect_restart=True, expect_loss=True,
    ),

    # partner reload in mid-candidate traffic, with a longer outage
    "reload_mid_frame": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=3,
        events=[("reload", 3, 10, 30000)], expect_restart=True, expect_loss=True,
    ),

    # partner reload 2 us after the chosen modes of an all-nonzero macroblock whose last unnamed
    # candidate is held back, so that the restart drops it in its commit; the next frame starts
    # at the dropped serial
    "reload_in_commit": dict(
        sets=("full",),
        generate=dict(width=4, height=2, seed=5, slices=[(0, 26, 0.25), (4, 30, "all")]), frames=2,
        pace_ns=30000, resume_serial=0,
        events=[("reload_in_commit", 5, 5000, 2000)], expect_restart=True, expect_loss=True,
    ),

    # the same with a next frame that starts 120 serials before the dropped one
    "reload_in_commit_older": dict(
        sets=("full",),
        generate=dict(width=4, height=2, seed=5, slices=[(0, 26, 0.25), (4, 30, "all")]), frames=2,
        pace_ns=30000, resume_serial=-120,
        events=[("reload_in_commit", 5, 5000, 2000)], expect_restart=True, expect_loss=True,
    ),

    # the partner restarts without stopping its clocks
    "partner_restart": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=3,
        events=[("partner_restart", 8)], expect_restart=True,
    ),

    # the host requests a link restart
    "link_restart": dict(
        sets=("glue", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("link_restart", 2)], expect_restart=True,
    ),

    # link restart, then the next frame-start marker is corrupted on one side only
    "marker_after_restart": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=3,
        events=[("link_restart", 2), ("corrupt", 6, 27)], expect_restart=True,
    ),

    # a frame start whose serial does not follow the previous frame restarts the link
    "serial_break": dict(
        sets=("glue", "full"),
        frame="frame_3x2_sparse", frames=3, serial_gap=(1, 40), expect_restart=True,
    ),

    # each clock domain reset alone, in mid-traffic
    "reset_core": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("domain_reset", 2, CORE)], expect_restart=True, core_reset=True,
    ),
    "reset_tx": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("domain_reset", 2, TX)], expect_restart=True,
    ),
    "reset_sdram": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=2,
        events=[("domain_reset", 3, SDRAM)], trace_restart=True,
    ),
    "reset_usb": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=2,
        events=[("domain_reset", 3, USB)],
    ),
    "reset_rx_left": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("domain_reset", 2, RX_LEFT)], expect_restart=True,
    ),
    "reset_rx_right": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("domain_reset", 2, RX_RIGHT)], expect_restart=True,
    ),

    # after a core reset the confirmation of the right side's restart record is lost and the
    # second copy arrives corrupted, so the side confirms with NAK(0)
    "restart_lost_confirmation": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("domain_reset", 2, CORE), ("double_restart", RIGHT)], expect_restart=True,
        core_reset=True, restart_counters=True,
    ),

    # a core reset between the frame-start records of the second frame and its candidates, with a
    # partner that follows the handshake and starts a new frame
    "restart_before_candidates": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3,
        events=[("hold", 6, 40000), ("domain_reset", 6, CORE)], expect_restart=True,
        core_reset=True, restart_counters=True,
    ),

    # the same restart with a partner that continues the interrupted frame: its records are
    # acknowledged, dropped and counted, and results resume at the next frame
    "restart_continue_frame": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", frames=3, continue_frame=True,
        events=[("hold", 6, 40000), ("domain_reset", 6, CORE)], expect_restart=True,
        core_reset=True, restart_counters=True,
    ),

    # board reset pin in mid-traffic
    "board_reset": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=3,
        events=[("board_reset", 2)], expect_restart=True, core_reset=True, trace_restart=True,
    ),

    # register map, table loader refusals and the USB byte protocol
    "registers": dict(
        sets=("full",),
        frame="frame_3x2_sparse", macroblocks=1, traffic=False, register_checks=True,
        limit_us=6000,
    ),

    # 4:2:2 frame, set up through the bridge with CONTROL.chroma_422 before run
    "chroma422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422",
    ),

    # short 4:2:2 frames with CRC errors on both sides, a stall and corrupted results
    "chroma422_errors": dict(
        sets=("ci", "full"),
        frame="frame_3x2_chroma422", frames=2, macroblocks=3,
        events=[("corrupt", 1, 23), ("corrupt", 2, 4), ("corrupt", 4, 26), ("stall", LEFT, 3, 20000),
                ("return_corrupt", 1), ("return_corrupt", 4)],
    ),

    "skew_drift_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", macroblocks=3, skew_ui=9.0, left_ppm=-300, right_ppm=300,
        window_ps=500,
    ),

    # reload between the last chroma candidate and the chosen modes on the other side
    "reload_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=3, macroblocks=3, chosen_opposite=True,
        events=[("reload", 4, 26, 5000)], expect_restart=True, expect_loss=True,
    ),

    # each domain reset alone in 4:2:2; the core reset keeps CONTROL.chroma_422
    "reset_core_422": dict(
        sets=("ci", "full"),
        frame="frame_3x2_chroma422", frames=3, macroblocks=3,
        events=[("domain_reset", 4, CORE)], expect_restart=True, core_reset=True,
    ),
    "reset_tx_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=3, macroblocks=3,
        events=[("domain_reset", 4, TX)], expect_restart=True,
    ),
    "reset_sdram_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=2, macroblocks=3,
        events=[("domain_reset", 2, SDRAM)], trace_restart=True,
    ),
    "reset_usb_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=2, macroblocks=3,
        events=[("domain_reset", 2, USB)],
    ),
    "reset_rx_left_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=3, macroblocks=3,
        events=[("domain_reset", 4, RX_LEFT)], expect_restart=True,
    ),
    "reset_rx_right_422": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=3, macroblocks=3,
        events=[("domain_reset", 4, RX_RIGHT)], expect_restart=True,
    ),

    # 4:2:0, 4:2:2 and 4:2:0 frames; the host changes the format between frames while idle
    "format_alternate": dict(
        sets=("full",),
        frame_list=("frame_3x2_sparse", "frame_3x2_chroma422", "frame_3x2_sparse"), macroblocks=3,
    ),

    # a format change while the left frame-start record and candidates wait at the FIFO head for
    # the stalled right side is refused; after the frame, the change is taken while idle. The pace
    # lets the first frame finish before the second begins, so only held records keep it active.
    "format_held": dict(
        sets=("ci", "full"),
        frame_list=("frame_3x2_sparse", "frame_3x2_sparse", "frame_3x2_chroma422"),
        macroblocks=2, pace_ns=80000,
        events=[("stall", RIGHT, 2, 60000), ("format_held", 2)],
    ),

    # a format change while running is refused and changes nothing
    "format_refused": dict(
        sets=("full",),
        frame="frame_3x2_chroma422", frames=2, macroblocks=3,
        events=[("format_refused", 1)],
    ),

    # a 4:2:0 chroma candidate in a 4:2:2 frame is framed by its own header, acknowledged,
    # counted and dropped with the rest of its frame; the next frame is complete
    "format_mismatch": dict(
        sets=("ci", "full"),
        frame="frame_3x2_chroma422", frames=2, macroblocks=3,
        events=[("other_format", 1, 23)],
    ),

    # the same with a 4:2:2 chosen-modes record in a 4:2:0 frame
    "format_mismatch_420": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=2, macroblocks=3,
        events=[("other_format", 1, 26)],
    ),

    # 50 host link restarts from both sides ready, each written 20 ns later within the
    # microsecond than the one before, so the restart falls in every tx clock of the 1 us control
    # interval; no control record of a new epoch may show a side ready before its restart records
    "restart_sweep_host": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=2, control_interval_us=1,
        events=[("restart_sweep", 1, 50, 20, 0)], expect_restart=True,
    ),

    # 25 partner restarts, each from both sides in state 3 after a frame of one macroblock and
    # 40 ns later within the microsecond than the one before; two frames run before the first
    "restart_sweep_partner": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=27, macroblocks=1, control_interval_us=1,
        events=[("partner_restart_sweep", 0, 25, 40, 1)], expect_restart=True,
    ),

    # replay buffer occupancy and records read across a tx reset with results unacknowledged
    "replay_levels_reset_tx": dict(
        sets=("full",),
        frame="frame_3x2_sparse", frames=2,
        events=[("drop_control", 0, 80000), ("replay_levels", 0, 40000)], expect_restart=True,
    ),

    # a tx reset with an empty replay buffer and run at 0 reads occupancy 0, and a format change
    # written inside it is accepted
    "reset_tx_empty_format": dict(
        sets=("ci", "full"),
        frame="frame_3x2_sparse", macroblocks=1, traffic=False, reset_reads=True, limit_us=1500,
    ),
}

DEFAULTS = dict(
    frame=None, generate=None, frame_list=None, macroblocks=None, frames=1, seed=1,
    split=0.5, force_sides=(), named_replay=None, chosen_opposite=False, serial_gap=None,
    host=True, traffic=True, register_checks=False,
    left_ppm=50, right_ppm=-80, skew_ui=1.6, window_ps=300, usb_ppm=100,
    obey_stop=True, chosen_waits=True, continue_frame=False, restart_counters=False, pace_ns=0,
    replay_timeout_us=None, resume_serial=None, control_interval_us=None, reset_reads=False,
    count_restarts=False,
    events=(), expect_restart=False, expect_loss=False, expect_no_stop=False,
    core_reset=False, trace_restart=False, limit_us=None,
)


def case(name):
    if name not in CASES:
        raise KeyError(f"unknown case {name}")
    settings = dict(DEFAULTS)
    settings.update(CASES[name])
    settings["name"] = name
    return settings


def names(set_name):
    if set_name in CASES:
        return [set_name]
    if set_name not in SETS:
        raise KeyError(f"unknown case or set {set_name}")
    return [name for name, entry in CASES.items() if set_name in entry.get("sets", ())]
