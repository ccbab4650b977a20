# 1-D KERNELS

def forward4_1d(p):
    a0 = p[0] + p[3]
    a1 = p[1] + p[2]
    a2 = p[1] - p[2]
    a3 = p[0] - p[3]
    return [a0 + a1, 2 * a3 + a2, a0 - a1, a3 - 2 * a2]


def forward8_1d(p):
    a0 = p[0] + p[7]
    a1 = p[1] + p[6]
    a2 = p[2] + p[5]
    a3 = p[3] + p[4]
    a4 = p[0] - p[7]
    a5 = p[1] - p[6]
    a6 = p[2] - p[5]
    a7 = p[3] - p[4]

    b0 = a0 + a3
    b1 = a1 + a2
    b2 = a0 - a3
    b3 = a1 - a2
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)

    c = [0] * 8
    c[0] = b0 + b1
    c[4] = b0 - b1
    c[2] = b2 + (b3 >> 1)
    c[6] = (b2 >> 1) - b3
    c[1] = b4 + (b7 >> 2)
    c[7] = (b4 >> 2) - b7
    c[3] = b5 + (b6 >> 2)
    c[5] = b6 - (b5 >> 2)
    return c


def inverse4_1d(d):
    e = d[0] + d[2]
    f = d[0] - d[2]
    g = (d[1] >> 1) - d[3]
    h = d[1] + (d[3] >> 1)
    return [e + h, f + g, f - g, e - h]


def inverse8_1d(d):
    a0 = d[0] + d[4]
    a4 = d[0] - d[4]
    a2 = (d[2] >> 1) - d[6]
    a6 = d[2] + (d[6] >> 1)

    b0 = a0 + a6
    b2 = a4 + a2
    b4 = a4 - a2
    b6 = a0 - a6

    a1 = -d[3] + d[5] - d[7] - (d[7] >> 1)
    a3 = d[1] + d[7] - d[3] - (d[3] >> 1)
    a5 = -d[1] + d[7] + d[5] + (d[5] >> 1)
    a7 = d[3] + d[5] + d[1] + (d[1] >> 1)

    b1 = a1 + (a7 >> 2)
    b7 = a7 - (a1 >> 2)
    b3 = a3 + (a5 >> 2)
    b5 = (a3 >> 2) - a5

    return [b0 + b7, b2 + b5, b4 + b3, b6 + b1, b6 - b1, b4 - b3, b2 - b5, b0 - b7]


# 2-D TRANSFORMS

def rows_then_columns(block, size, kernel):
    rows = []
    for v in range(size):
        rows += kernel(block[size * v:size * v + size])
    out = [0] * (size * size)
    for u in range(size):
        column = kernel(rows[u::size])
        for v in range(size):
            out[size * v + u] = column[v]
    return out


def forward4(block):
    """16 residuals in raster order to 16 coefficients in raster order."""
    return rows_then_columns(block, 4, forward4_1d)


def forward8(block):
    return rows_then_columns(block, 8, forward8_1d)


def inverse4(block):
    """16 dequantized values in raster order to 16 residuals before the >> 6."""
    return rows_then_columns(block, 4, inverse4_1d)


def inverse8(block):
    return rows_then_columns(block, 8, inverse8_1d)


# MACROBLOCK GEOMETRY

def quadrant(x, y):
    return 2 * (y >> 3) + (x >> 3)


def block4_index(x, y):
    return 4 * quadrant(x, y) + 2 * ((y >> 2) & 1) + ((x >> 2) & 1)


def block4_origin(index):
    """(x, y) of the top-left sample of 4x4 block luma4x4BlkIdx."""
    q = index >> 2
    x = 8 * (q & 1) + 4 * (index & 1)
    y = 8 * (q >> 1) + 4 * ((index >> 1) & 1)
    return x, y


def block8_origin(q):
    return 8 * (q & 1), 8 * (q >> 1)


def extract(samples, x0, y0, size):
    return [samples[16 * (y0 + v) + x0 + u] for v in range(size) for u in range(size)]


def insert(samples, x0, y0, size, block):
    for v in range(size):
        for u in range(size):
            samples[16 * (y0 + v) + x0 + u] = block[size * v + u]


# RESIDUAL AND RECONSTRUCTION

def residual(orig, pred):
    return [o - p for o, p in zip(orig, pred)]


def reconstruct(pred, inverse):
    return [min(255, max(0, p + ((r + 32) >> 6))) for p, r in zip(pred, inverse)]
