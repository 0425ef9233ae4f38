"""Detector geometry and fit constants of the 32 classes of one sector slice.

The detector is six barrel layers in a 3.8 T solenoid. A track is a helix
with parameters q/pT, phi0, cot(theta) and z0, and it crosses layer l at
radius RADII_MM[l]. The constants of a class follow the linearized fit per
sector of *The Fast TracKer: a hardware track finder for the ATLAS trigger*
(section on the track fitter): B and b are the least-squares linear map from
the parameters to the coordinates over a training sample of the class, A and
a the weighted least-squares inverse of that map, and w the square-root
weights from the layer resolutions and the spread that the linear map leaves.
"""

import math

import numpy as np

from trf_model import ClassConstants, N_LAYERS

# Detector
RADII_MM = [230.0, 357.0, 508.0, 684.0, 886.0, 1080.0]
FIELD_T = 3.8
PHI_PITCH_MM = [0.100, 0.100, 0.100, 0.090, 0.090, 0.090]
Z_LENGTH_MM = [1.5, 1.5, 1.5, 50.0, 50.0, 50.0]

# Coordinate units: raw and sector-local phi in 2^-16 rad, z in 0.05 mm
PHI_UNIT = 2.0 ** -16
Z_UNIT_MM = 0.05

# Parameter units: q/pT, phi0, cot(theta), z0
CURVATURE_UNIT = 2.0 ** -16
PHI0_UNIT = 2.0 ** -17
COT_UNIT = 2.0 ** -14
Z0_UNIT_MM = 0.05

# Sector and its origins. The per-layer offsets stand for module alignment.
SECTOR_CENTRE = 0.35
SECTOR_HALF_WIDTH = math.pi / 18
PHI_OFFSET = [3, -2, 5, 0, -4, 1]
Z_OFFSET = [-20, 12, 0, 7, -9, 30]
ORIGIN_PHI = [round(SECTOR_CENTRE / PHI_UNIT) + offset for offset in PHI_OFFSET]
ORIGIN_Z = list(Z_OFFSET)

# Track population of a class
MAX_CURVATURE = 0.25
Z0_SIGMA_MM = 50.0
Z0_LIMIT_MM = 150.0

# Classes: class = 8 * eta bin + mask class
COT_EDGES = [-1.2, -0.6, 0.0, 0.6, 1.2]
MASK_CLASSES = [0x3F, 0x3E, 0x3D, 0x3B, 0x37, 0x2F, 0x1F, 0x0F]
N_CLASSES = 32

# Fixed point of the constants: A and B carry 12 fraction bits, w gives
# s = 32 r / sigma, so that chi2 (sum of s^2 >> 10) is in units of one.
COEFFICIENT_SCALE = 4096
WEIGHT_SCALE = 32 * 256
TRAINING_TRACKS = 4000


def class_number(eta_bin, mask_class):
    return 8 * eta_bin + mask_class


def class_mask(cls):
    return MASK_CLASSES[cls % 8]


def eta_bin_of(cot_theta):
    for index in range(4):
        if cot_theta < COT_EDGES[index + 1]:
            return index
    return 3


def resolutions():
    """Measurement sigma of each coordinate, in coordinate units."""
    sigma = []
    for layer in range(N_LAYERS):
        phi = PHI_PITCH_MM[layer] / math.sqrt(12) / RADII_MM[layer] / PHI_UNIT
        z = Z_LENGTH_MM[layer] / math.sqrt(12) / Z_UNIT_MM
        sigma += [phi, z]
    return np.array(sigma)


# Helix

def helix_coordinates(params, radii=RADII_MM):
    """Exact sector-local coordinates (floats, coordinate units) of a helix.

    params are physical: q/pT in 1/GeV, phi0 in rad from the sector centre,
    cot(theta), z0 in mm.
    """
    curvature, phi0, cot_theta, z0 = params
    k = 0.3e-3 * FIELD_T * curvature
    x = []
    for layer, radius in enumerate(radii):
        bend = math.asin(radius * k / 2)
        arc = radius if k == 0 else 2 * bend / k
        phi = (phi0 - bend) / PHI_UNIT - PHI_OFFSET[layer]
        z = (z0 + cot_theta * arc) / Z_UNIT_MM - Z_OFFSET[layer]
        x += [phi, z]
    return np.array(x)


def parameter_units(params):
    curvature, phi0, cot_theta, z0 = params
    return np.array([curvature / CURVATURE_UNIT, phi0 / PHI0_UNIT,
                     cot_theta / COT_UNIT, z0 / Z0_UNIT_MM])


def random_helix(rng, eta_bin, curvature_limit=MAX_CURVATURE, phi_margin=0.0):
    curvature = rng.uniform(-curvature_limit, curvature_limit)
    phi0 = rng.uniform(-SECTOR_HALF_WIDTH + phi_margin, SECTOR_HALF_WIDTH - phi_margin)
    cot_theta = rng.uniform(COT_EDGES[eta_bin], COT_EDGES[eta_bin + 1])
    z0 = float(np.clip(rng.normal(0, Z0_SIGMA_MM), -Z0_LIMIT_MM, Z0_LIMIT_MM))
    return (curvature, phi0, cot_theta, z0)


def raw_stub(x_float, layer, rng=None):
    """Raw stub coordinates of one layer, with measurement noise if rng is given."""
    phi = x_float[2 * layer]
    z = x_float[2 * layer + 1]
    if rng is not None:
        sigma = resolutions()
        phi += rng.normal(0, sigma[2 * layer])
        z += rng.normal(0, sigma[2 * layer + 1])
    return (int(round(phi)) + ORIGIN_PHI[layer], int(round(z)) + ORIGIN_Z[layer])


# Constants

def float_constants(cls, radii=RADII_MM, seed=1000):
    """Floating-point A, a, B, b and sigma of one class."""
    eta_bin, mask = cls // 8, class_mask(cls)
    rng = np.random.default_rng(seed + cls)
    params = []
    coordinates = []
    for _ in range(TRAINING_TRACKS):
        helix = random_helix(rng, eta_bin)
        params.append(parameter_units(helix))
        coordinates.append(helix_coordinates(helix, radii))
    params = np.array(params)
    coordinates = np.array(coordinates)

    design = np.hstack([params, np.ones((len(params), 1))])
    solution, _, _, _ = np.linalg.lstsq(design, coordinates, rcond=None)
    B = solution[:4].T
    b = solution[4]
    spread = (coordinates - design @ solution).std(axis=0)
    sigma = np.sqrt(resolutions() ** 2 + spread ** 2 + 1.0 / 12)

    used = np.array([(mask >> (i // 2)) & 1 for i in range(12)], dtype=float)
    weight = used / sigma ** 2
    normal = B.T @ (weight[:, None] * B)
    A = np.linalg.solve(normal, B.T * weight)
    a = -A @ b
    return A, a, B, b, sigma


def to_fixed(value, scale=1):
    fixed = int(round(float(value) * scale))
    assert -32768 <= fixed <= 32767, f"constant {value} x {scale} overflows 16 bits"
    return fixed


def class_constants(cls, radii=RADII_MM):
    A, a, B, b, sigma = float_constants(cls, radii)
    return ClassConstants(
        A=[[to_fixed(A[j][i], COEFFICIENT_SCALE) for i in range(12)] for j in range(4)],
        a=[to_fixed(a[j]) for j in range(4)],
        B=[[to_fixed(B[i][j], COEFFICIENT_SCALE) for j in range(4)] for i in range(12)],
        b=[to_fixed(b[i]) for i in range(12)],
        w=[to_fixed(WEIGHT_SCALE / sigma[i]) for i in range(12)])


# Aligned radii for the reload scenario: the layers measured 2 mm further out
ALIGNED_RADII_MM = [radius + 2.0 for radius in RADII_MM]


def all_constants(radii=RADII_MM):
    return [class_constants(cls, radii) for cls in range(N_CLASSES)]


def sram_images(constants):
    """The four 256-word constant SRAM images for a list of 32 classes."""
    images = [[0] * 256 for _ in range(4)]
    for cls, values in enumerate(constants):
        for m, words in enumerate(values.sram_words()):
            images[m][8 * cls:8 * cls + 8] = words
    return images
