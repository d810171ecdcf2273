# Bit-exact model of the motion vector refiner arithmetic

RECIPROCAL_SEED = [((1 << 31) // (33024 + 512 * i) + 1) >> 1 for i in range(64)]

BLOCK = 8
WINDOW_ROWS = 14
WINDOW_COLUMNS = 16
BLOCK_COLUMN = 4
BLOCK_ROW = 3

REF_X_MIN, REF_X_MAX = -8192, 8191
REF_Y_MIN, REF_Y_MAX = -4096, 4095


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Gradients

def gradients(cur):
    ix = [[0] * BLOCK for _ in range(BLOCK)]
    iy = [[0] * BLOCK for _ in range(BLOCK)]
    for y in range(BLOCK):
        for x in range(BLOCK):
            if x == 0:
                ix[y][x] = 2 * (cur[y][1] - cur[y][0])
            elif x == BLOCK - 1:
                ix[y][x] = 2 * (cur[y][7] - cur[y][6])
            else:
                ix[y][x] = cur[y][x + 1] - cur[y][x - 1]
            if y == 0:
                iy[y][x] = 2 * (cur[1][x] - cur[0][x])
            elif y == BLOCK - 1:
                iy[y][x] = 2 * (cur[7][x] - cur[6][x])
            else:
                iy[y][x] = cur[y + 1][x] - cur[y - 1][x]
    return ix, iy


# Warped reference

def warp(win, ox, oy):
    if not (-8 <= ox <= 8 and -8 <= oy <= 8):
        raise ValueError("warp offset outside -8..8")
    column = BLOCK_COLUMN + (ox >> 3)
    row = BLOCK_ROW + (oy >> 3)
    fx = ox & 7
    fy = oy & 7
    w00 = (8 - fx) * (8 - fy)
    w01 = fx * (8 - fy)
    w10 = (8 - fx) * fy
    w11 = fx * fy
    out = [[0] * BLOCK for _ in range(BLOCK)]
    for y in range(BLOCK):
        top = win[y + row]
        bottom = win[y + row + 1]
        for x in range(BLOCK):
            c = x + column
            out[y][x] = (w00 * top[c] + w01 * top[c + 1]
                         + w10 * bottom[c] + w11 * bottom[c + 1] + 32) >> 6
    return out


# Products and sums

def products_and_sums(cur, win, ox, oy):
    ix, iy = gradients(cur)
    warped = warp(win, ox, oy)
    sxx = sxy = syy = sxt = syt = 0
    for y in range(BLOCK):
        for x in range(BLOCK):
            gx = ix[y][x]
            gy = iy[y][x]
            it = warped[y][x] - cur[y][x]
            sxx += gx * gx
            sxy += gx * gy
            syy += gy * gy
            sxt += gx * it
            syt += gy * it
    return {"Sxx": sxx, "Sxy": sxy, "Syy": syy, "Sxt": sxt, "Syt": syt}


# Normalization and solution

def normalize(sums):
    m = (sums["Sxx"] | sums["Syy"] | abs(sums["Sxy"])
         | abs(sums["Sxt"]) | abs(sums["Syt"]))
    e = max(0, m.bit_length() - 15)
    a = sums["Sxx"] >> e
    b = sums["Sxy"] >> e
    c = sums["Syy"] >> e
    p = sums["Sxt"] >> e
    q = sums["Syt"] >> e
    det = a * c - b * b
    nu = c * p - b * q
    nv = a * q - b * p
    return e, det, nu, nv


def reciprocal(det):
    k = det.bit_length() - 1
    dh = (det << (29 - k)) >> 14
    r0 = RECIPROCAL_SEED[(dh >> 9) & 63]
    t = (dh * r0) >> 14
    r1 = (r0 * ((1 << 17) - t)) >> 16
    return k, r1


def solve(sums, second=False):
    e, det, nu, nv = normalize(sums)
    if det <= 0:
        return 0, 0, det, 0
    k, r1 = reciprocal(det)
    shift = k + 11
    half = 1 << (shift - 1)
    ox = (-(nu * r1) + half) >> shift
    oy = (-(nv * r1) + half) >> shift
    limit = 16 if second else 8
    return (clamp(ox, -limit, limit), clamp(oy, -limit, limit),
            det, k + 2 * e)


# Whole block

def refine_detail(mv_x, mv_y, win, cur, threshold, singular_either=False):
    limit = max(0, threshold)
    sums1 = products_and_sums(cur, win, 0, 0)
    ox1, oy1, det1, exp1 = solve(sums1, False)
    singular1 = det1 <= limit
    warp_x, warp_y = (0, 0) if singular1 else (ox1, oy1)

    sums2 = products_and_sums(cur, win, warp_x, warp_y)
    ox2, oy2, det2, exp2 = solve(sums2, True)
    singular2 = det2 <= limit

    # A second pass alone singular falls back to the first pass's offset,
    # unless CONTROL.SINGULAR_EITHER asks for the release 1.0 result
    if singular_either:
        singular = singular1 or singular2
        fallback = False
    else:
        singular = singular1
        fallback = singular2 and not singular1
    if singular:
        offset_x = offset_y = confidence = 0
    elif fallback:
        offset_x, offset_y = ox1, oy1
        confidence = 0
    else:
        offset_x = clamp(ox1 + ox2, -8, 8)
        offset_y = clamp(oy1 + oy2, -8, 8)
        confidence = clamp((exp2 - 16) >> 1, 0, 15)
    ref_x = clamp(8 * mv_x + offset_x, REF_X_MIN, REF_X_MAX)
    ref_y = clamp(8 * mv_y + offset_y, REF_Y_MIN, REF_Y_MAX)
    return {
        "pass1": {"sums": sums1, "ox": ox1, "oy": oy1, "det": det1,
                  "exp": exp1, "singular": singular1},
        "pass2": {"sums": sums2, "ox": ox2, "oy": oy2, "det": det2,
                  "exp": exp2, "singular": singular2,
                  "warp_x": warp_x, "warp_y": warp_y},
        "singular": singular,
        "fallback": fallback,
        "offset_x": offset_x,
        "offset_y": offset_y,
        "confidence": confidence,
        "ref_x": ref_x,
        "ref_y": ref_y,
        "word": format_vout(ref_x, ref_y, confidence, singular),
    }


def refine(mv_x, mv_y, win, cur, threshold, singular_either=False):
    return refine_detail(mv_x, mv_y, win, cur, threshold, singular_either)["word"]


# Vector words

def format_vin(mv_x, mv_y):
    return ((mv_y & 0xFFFF) << 16) | (mv_x & 0xFFFF)


def parse_vin(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def format_vout(ref_x, ref_y, confidence, singular):
    return ((int(bool(singular)) << 31) | ((confidence & 15) << 27)
            | ((ref_y & 0x1FFF) << 14) | (ref_x & 0x3FFF))


def parse_vout(word):
    return {
        "ref_x": to_signed(word, 14),
        "ref_y": to_signed(word >> 14, 13),
        "confidence": (word >> 27) & 15,
        "singular": bool(word >> 31),
    }


# Pixel rows, pixel 0 in the low byte

def format_row(pixels):
    return "".join("%02x" % p for p in reversed(pixels))


def parse_row(text, width):
    value = int(text, 16)
    return [(value >> (8 * i)) & 0xFF for i in range(width)]


def format_window(win):
    return [format_row(row) for row in win]


def format_block(cur):
    return [format_row(row) for row in cur]


# Case files

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.lstrip().startswith("//")]


def load_set(folder):
    import os

    def lines(name):
        return read_hex(os.path.join(folder, name))

    vectors = [parse_vin(int(w, 16)) for w in lines("vin.hex")]
    window_rows = lines("win.hex")
    block_rows = lines("cur.hex")
    windows = [[parse_row(r, WINDOW_COLUMNS)
                for r in window_rows[WINDOW_ROWS * k:WINDOW_ROWS * (k + 1)]]
               for k in range(len(window_rows) // WINDOW_ROWS)]
    blocks = [[parse_row(r, BLOCK) for r in block_rows[BLOCK * k:BLOCK * (k + 1)]]
              for k in range(len(block_rows) // BLOCK)]
    case = {
        "vectors": vectors,
        "windows": windows,
        "blocks": blocks,
        "threshold": int(lines("threshold.hex")[0], 16),
        "count": int(lines("count.hex")[0], 16),
        "vout": [int(w, 16) for w in lines("vout.hex")],
    }
    if os.path.exists(os.path.join(folder, "alt_threshold.hex")):
        case["alt_threshold"] = int(lines("alt_threshold.hex")[0], 16)
        case["vout_alt"] = [int(w, 16) for w in lines("vout_alt.hex")]
    if os.path.exists(os.path.join(folder, "vout_either.hex")):
        case["vout_either"] = [int(w, 16) for w in lines("vout_either.hex")]
    return case
