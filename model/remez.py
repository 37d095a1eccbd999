import numpy as np


def _alternating_peaks(error):
    signs = np.sign(error)
    signs[signs == 0] = 1
    edges = np.nonzero(np.diff(signs))[0] + 1
    runs = np.split(np.arange(len(error)), edges)
    return [run[np.argmax(np.abs(error[run]))] for run in runs]


def chebyshev_fit(basis, desired, weight, iterations=200, tolerance=1e-9):
    """Weighted minimax fit of desired by basis @ a on a sorted grid (Remez exchange)."""
    points, size = basis.shape
    reference = np.round(np.linspace(0, points - 1, size + 1)).astype(int)
    signs = (-1.0) ** np.arange(size + 1)
    coefficients = None
    deviation = 0.0

    for _ in range(iterations):
        matrix = np.hstack((basis[reference], (signs / weight[reference])[:, None]))
        solution = np.linalg.solve(matrix, desired[reference])
        coefficients = solution[:size]
        deviation = abs(solution[size])
        error = weight * (desired - basis @ coefficients)

        candidates = _alternating_peaks(error)
        while len(candidates) > size + 1:
            if abs(error[candidates[0]]) < abs(error[candidates[-1]]):
                candidates.pop(0)
            else:
                candidates.pop()
        if len(candidates) < size + 1:
            break

        peak = np.max(np.abs(error))
        reference = np.array(candidates)
        if peak - deviation <= tolerance * max(peak, 1e-300):
            break

    return coefficients, np.max(np.abs(weight * (desired - basis @ coefficients)))

