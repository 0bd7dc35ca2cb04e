# ==========================================================================
# output_timer.py  Cycle model of the output timer
# ==========================================================================
"""Cycle-exact model of rtl/output_timer.sv, one call per rx_clk edge."""

FRAME_COUNTS = 307200
HALF_FRAME_COUNTS = 153600
FRAMES_PER_SECOND = 100
FRAME_PULSE_COUNTS = 64
PPS_COUNTS = 3072
MID_SCALE = 8192
STEP_LIMIT = 8
STEP_UNIT = 16

# A step is taken at this count before its boundary, the last from which a
# skip of 128 counts still lands on the boundary.
STEP_LEAD = STEP_LIMIT * STEP_UNIT + 1
STEP_POINTS = (HALF_FRAME_COUNTS - STEP_LEAD, FRAME_COUNTS - STEP_LEAD)


class OutputTimer:
    """Registers of the output timer after timer reset.

    tick() takes the held word, step (signed) and toggle as seen at a rising
    edge of rx_clk and returns the outputs after that edge as a tuple
    (dac_data, dac_load, frame_pulse, pps, boundary). A word is taken three
    edges after its toggle changes (two synchronizer stages and the
    compare), and dac_load follows dac_data by one edge. A non-zero step
    waits for the next of the counts in STEP_POINTS. There a positive step
    holds the following count for 16 * s extra edges and a negative one
    skips the next 16 * |s| counts, so the boundary that follows comes
    16 * s edges later or earlier.
    """

    def __init__(self):
        self.sync = [0, 0]
        self.settle = 3
        self.toggle_seen = 0
        self.dac_data = MID_SCALE
        self.load_next = False
        self.dac_load = False
        self.step_pending = False
        self.step = 0
        self.count = 0
        self.frame = 0
        self.hold = 0
        self.frame_pulse = False
        self.pps = False
        self.boundary = False

    def outputs(self):
        """Current output values."""
        return (self.dac_data, self.dac_load, self.frame_pulse, self.pps, self.boundary)

    def tick(self, held_dac, held_step, held_toggle):
        """Advance one rx_clk edge; return the outputs after it."""
        toggle_sync = self.sync[1]
        reload = self.settle == 1
        new_word = self.settle == 0 and toggle_sync != self.toggle_seen
        clamped = max(-STEP_LIMIT, min(STEP_LIMIT, held_step))
        step_point = self.step_pending and self.count in STEP_POINTS
        skip = step_point and self.step < 0
        step_counts = STEP_UNIT * abs(self.step)
        next_count = self.count + (1 + step_counts if skip else 1)

        self.frame_pulse = self.count < FRAME_PULSE_COUNTS
        self.pps = self.frame == 0 and self.count < PPS_COUNTS
        self.boundary = self.count in (0, HALF_FRAME_COUNTS)

        self.sync = [held_toggle & 1, self.sync[0]]
        if self.settle:
            self.settle -= 1
        if reload or new_word:
            self.dac_data = held_dac
            self.toggle_seen = toggle_sync
        self.dac_load = self.load_next
        self.load_next = reload or new_word

        if new_word and clamped != 0:
            self.step_pending = True
            self.step = clamped
        elif step_point:
            self.step_pending = False

        if self.hold:
            self.hold -= 1
        else:
            if step_point and not skip:
                self.hold = step_counts
            if next_count == FRAME_COUNTS:
                self.count = 0
                self.frame = (self.frame + 1) % FRAMES_PER_SECOND
            else:
                self.count = next_count
        return self.outputs()
