import numpy as np

# Static drop of one rail's M8 and M9 straps, fed at its bumps. Loads are in
# mA and conductances in siemens, so drops come out in mV.

# outline, keep-out and macros
DIE = (219.618, 156.870)
CORE = (2.16, 2.16, 217.458, 154.710)
KEEP = (133.692, 54.435, 157.692, 78.435)
V, M = (16.72, 42.0), (8.93, 42.0)
macros = []
for x, y in [(2.16,112.608),(2.16,2.16),(40.284,105.6),(40.284,57.552),(40.284,9.456),(179.766,105.6),(179.766,57.552),(179.766,9.456)]:
    macros.append((x, y, x+V[0], y+V[1], 'v'))
for x, y in [(30.88,112.608),(30.88,2.16),(69.004,105.6),(69.004,57.552),(69.004,9.456),(208.486,105.6),(208.486,57.552),(208.486,9.456)]:
    macros.append((x, y, x+M[0], y+M[1], 'm'))

def solve(net, w8, p8, o8, w9, p9, o9, gap9=None, cell_mw=11.3, value_mw=1.9, meta_mw=1.04, rs8=0.401, rs9=0.4, volts=0.7, dx=0.54):
    x9 = np.arange(CORE[0] + o9, CORE[2], p9)
    if gap9:
        x9 = np.array([x for x in x9 if not gap9[0] - w9 / 2 < x < gap9[1] + w9 / 2])
    y8 = np.arange(CORE[1] + o8, CORE[3], p8)
    xs = np.arange(CORE[0], CORE[2] + 1e-9, dx)
    xs = np.unique(np.concatenate([xs, x9]))
    nx, ny = len(xs), len(y8)
    idx = lambda i, j: j * nx + i
    inkeep = lambda x, y: KEEP[0]-1 < x < KEEP[2]+1 and KEEP[1]-1 < y < KEEP[3]+1
    rows, cols, g = [], [], []
    # M8 segments
    for j, y in enumerate(y8):
        for i in range(nx - 1):
            xm = 0.5*(xs[i]+xs[i+1])
            if inkeep(xm, y): continue
            rows.append(idx(i, j)); cols.append(idx(i+1, j)); g.append(w8 / (rs8 * (xs[i+1]-xs[i])))
    # M9 segments
    is9 = [int(np.argmin(abs(xs - x))) for x in x9]
    for i in is9:
        for j in range(ny - 1):
            ym = 0.5*(y8[j]+y8[j+1])
            if inkeep(xs[i], ym): continue
            rows.append(idx(i, j)); cols.append(idx(i, j+1)); g.append(w9 / (rs9 * (y8[j+1]-y8[j])))
    rows, cols, g = np.array(rows), np.array(cols), np.array(g)
    n = nx * ny
    cur = np.zeros(n)
    # macros: current into M8 nodes inside the outline
    for x0, y0, x1, y1, k in macros:
        mw = value_mw if k == 'v' else meta_mw
        sel = [idx(i, j) for j, y in enumerate(y8) if y0 <= y <= y1 for i, x in enumerate(xs) if x0 <= x <= x1]
        cur[sel] += mw / volts / len(sel)
    # cells: uniform over the free core, into the M9 crossings (the stacks)
    free = lambda x, y: not inkeep(x, y) and not any(a-1 <= x <= c+1 and b-1 <= y <= d+1 for a, b, c, d, _ in macros)
    sel = [idx(i, j) for j, y in enumerate(y8) for i in is9 if free(xs[i], y)]
    cur[sel] += cell_mw / volts / len(sel)
    # feeds: nearest M9 strap node to each bump
    first = {'VDD': (25.0, 25.0), 'VSS': (50.0, 50.0)}[net]
    fixed = set()
    by = first[1]
    while by < DIE[1]:
        bx = first[0]
        while bx < DIE[0]:
            i = min(is9, key=lambda i: abs(xs[i]-bx))
            j = int(np.argmin(abs(y8 - by)))
            fixed.add(idx(i, j)); bx += 50.0
        by += 50.0
    fixed = np.array(sorted(fixed))
    mask = np.ones(n, bool); mask[fixed] = False
    diag = np.zeros(n); np.add.at(diag, rows, g); np.add.at(diag, cols, g)
    def A(v):
        out = diag * v
        np.add.at(out, rows, -g * v[cols]); np.add.at(out, cols, -g * v[rows])
        out[~mask] = v[~mask]
        return out
    b = cur.copy(); b[~mask] = 0
    # isolated nodes (keep-out) get a unit diagonal
    diag[diag == 0] = 1
    v = np.zeros(n); r = b - A(v); z = r / diag; p = z.copy(); rz = r @ z
    for it in range(20000):
        Ap = A(p); a = rz / (p @ Ap); v += a * p; r -= a * Ap
        if np.sqrt(r @ r) < 1e-12 * max(1, np.sqrt(b @ b)): break
        z = r / diag; rz2 = r @ z; p = z + (rz2 / rz) * p; rz = rz2
    k = int(np.argmax(v))
    return v.max(), (xs[k % nx], y8[k // nx]), cur.sum(), len(x9) * ny

if __name__ == '__main__':
    grids = [
        ('M8 0.08/1.08, M9 1.2/5.4', (0.08, 1.08, 0.135, 1.2, 5.4, 0.75, None)),
        ('M8 0.13/0.54, M9 1.8/10.8', (0.13, 0.54, 0.135, 1.8, 10.8, 3.35, (KEEP[0], KEEP[2]))),
    ]
    for label, (w8, p8, o8, w9, p9, o9, gap9) in grids:
        for net in ('VDD', 'VSS'):
            # the first strap of each pair is VSS
            shift = net == 'VDD'
            drop, at, total, _ = solve(net, w8, p8, o8 + shift * p8 / 2, w9, p9, o9 + shift * p9 / 2, gap9)
            print(f"{label:28s} {net}  {drop:5.1f} mV at ({at[0]:.1f}, {at[1]:.1f}) um, {total:.1f} mA")
