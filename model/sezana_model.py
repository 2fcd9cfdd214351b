# sezana-ret reference model

from collections import namedtuple

REACH = 48
REACH_RANGE = (24, 48)
VERTICAL_REACH = 4
LENGTH_RANGE = (64, 10240)
CLOSING_LINES = 4
PLANES = ("C", "M", "Y", "K")
IDENTITY_TABLE = tuple(range(16))

# End types of a step
INTO_P = -1
OPEN = 0
INTO_Q = 1

PHASE_CENTER = 0
PHASE_LEFT = 1
PHASE_RIGHT = 2

Step = namedtuple("Step", "side left right left_end right_end")


def step_length(step):
    return step.left + step.right + 1


def pixel(image, y, x):
    if 0 <= y < len(image) and 0 <= x < len(image[y]):
        return image[y][x]
    return 0


def measure_step(own, edge, center, side, reach):
    """Runs and end types of a step along one axis.

    own(i) gives the pixel at offset i along the center's own row or column,
    and edge(i) the one beside it on the side that differs.
    """
    other = 1 - center

    def paired(offset):
        return own(offset) == center and edge(offset) == other

    def end_type(offset):
        own_flips = own(offset) != center
        edge_flips = edge(offset) != other
        if own_flips and not edge_flips:
            return INTO_P
        if edge_flips and not own_flips:
            return INTO_Q
        return OPEN

    runs = []
    ends = []
    for direction in (-1, 1):
        run = 0
        while run < reach and paired(direction * (run + 1)):
            run += 1
        runs.append(run)
        if run == reach:
            ends.append(OPEN)
        else:
            ends.append(end_type(direction * (run + 1)))
    return Step(side, runs[0], runs[1], ends[0], ends[1])


def horizontal_step(image, y, x, reach):
    center = pixel(image, y, x)
    above = pixel(image, y - 1, x) != center
    below = pixel(image, y + 1, x) != center
    if above == below:
        return None
    side = -1 if above else 1
    return measure_step(
        lambda offset: pixel(image, y, x + offset),
        lambda offset: pixel(image, y + side, x + offset),
        center, side, reach)


def vertical_step(image, y, x):
    center = pixel(image, y, x)
    left = pixel(image, y, x - 1) != center
    right = pixel(image, y, x + 1) != center
    if left == right:
        return None
    side = -1 if left else 1
    return measure_step(
        lambda offset: pixel(image, y + offset, x),
        lambda offset: pixel(image, y + offset, x + side),
        center, side, VERTICAL_REACH)


def coverage_sixteenths(step):
    """floor(16 h), where the pixel keeps its own color over 1/2 + h."""
    length = step_length(step)
    near_left = 2 * step.left + 1
    near_right = 2 * step.right + 1
    span = 2 * length
    ends = (step.left_end, step.right_end)
    if ends == (INTO_P, INTO_Q):
        numerator, denominator = min(near_left, length), span
    elif ends == (INTO_Q, INTO_P):
        numerator, denominator = min(near_right, length), span
    elif ends == (INTO_P, OPEN):
        numerator, denominator = near_left, 2 * span
    elif ends == (OPEN, INTO_P):
        numerator, denominator = near_right, 2 * span
    elif ends == (INTO_P, INTO_P):
        numerator, denominator = min(near_left, near_right), span
    else:
        numerator, denominator = 1, 2
    return 16 * numerator // denominator


def pixel_code(image, y, x, table, reach=REACH):
    """6-bit code {phase, width} of the pixel at line y, column x."""
    center = pixel(image, y, x)
    horizontal = horizontal_step(image, y, x, reach)
    vertical = vertical_step(image, y, x)

    # Plain pixel
    if horizontal is None and vertical is None:
        return table[15] if center else 0

    # Pick the longer step, horizontal on a tie
    if vertical is None or (
            horizontal is not None
            and step_length(horizontal) >= step_length(vertical)):
        step = horizontal
        phase = PHASE_CENTER
    else:
        step = vertical
        ink_side = -step.side if center else step.side
        phase = PHASE_LEFT if ink_side < 0 else PHASE_RIGHT

    # Look up the width
    share = coverage_sixteenths(step)
    index = min(15, 8 + share) if center else 8 - share
    width = table[index]
    if width == 0:
        return 0
    return (phase << 4) | width


def plane_codes(image, height, table, reach=REACH):
    """Codes of the first height lines of a plane image."""
    return [[pixel_code(image, y, x, table, reach) for x in range(len(image[y]))]
            for y in range(height)]


def active_length(programmed):
    return min(max(programmed, LENGTH_RANGE[0]), LENGTH_RANGE[1])


def fit_line(line, length):
    """Cut a line to length or pad it with white."""
    return list(line[:length]) + [0] * max(0, length - len(line))


def split_planes(lines):
    return [[[(nibble >> plane) & 1 for nibble in line] for line in lines]
            for plane in range(len(PLANES))]


def pack_word(codes):
    """Join four 6-bit codes, C in bits 5:0 up to K in bits 23:18."""
    word = 0
    for plane, code in enumerate(codes):
        word |= (code & 0x3F) << (6 * plane)
    return word


def unpack_word(word):
    return [(word >> (6 * plane)) & 0x3F for plane in range(len(PLANES))]


def chip_page(lines, length, enables=0xF, tables=None, reach=REACH):
    """Output lines of one page, LEN 24-bit code words each.

    lines holds the page lines as sent at the video pads, one 4-bit nibble
    {K,Y,M,C} per pixel and of any length.  Output line j is image line j.
    """
    if not REACH_RANGE[0] <= reach <= REACH_RANGE[1]:
        raise ValueError(f"REACH {reach} outside {REACH_RANGE}")
    if tables is None:
        tables = [IDENTITY_TABLE] * len(PLANES)
    length = active_length(length)

    # Fit the page lines and add the closing white lines
    image_lines = [fit_line(line, length) for line in lines]
    image_lines += [[0] * length for _ in range(CLOSING_LINES)]

    # Code every enabled plane
    plane_outputs = []
    for plane, image in enumerate(split_planes(image_lines)):
        if (enables >> plane) & 1:
            plane_outputs.append(
                plane_codes(image, len(lines), tables[plane], reach))
        else:
            plane_outputs.append(None)

    # Output line j leaves while line j + 4 arrives, so the first four lines
    # of a page give none and the closing white lines carry the last four.
    output = []
    for y in range(len(lines)):
        words = []
        for x in range(length):
            codes = [0 if codes_of_plane is None else codes_of_plane[y][x]
                     for codes_of_plane in plane_outputs]
            words.append(pack_word(codes))
        output.append(words)
    return output
