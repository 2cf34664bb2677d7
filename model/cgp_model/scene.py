import math
from dataclasses import dataclass

import numpy as np

from .edge import LINE_PIXELS
from .ray import make_entry
from .registers import Settings

CAMERA_HEIGHT = 4000            # mm above rail
HEIGHT_MIN = 600                # mm above the cameras (4.6 m above rail)
HEIGHT_MAX = 2600               # 6.6 m above rail
LATERAL_RANGE = 600             # mm either side of the track centre
SLOPE_ONE = 1 << 16


@dataclass(frozen=True)
class Camera:
    """Rectilinear line camera looking up, its optical axis tilted across the track."""

    x: float                    # mm from the track centre
    tilt_degrees: float         # optical axis from vertical, positive towards +x
    half_view_degrees: float    # half the field of view

    @property
    def focal(self):
        """Focal length in pixels."""
        return (LINE_PIXELS / 2) / math.tan(math.radians(self.half_view_degrees))

    def angle(self, coordinate):
        """Ray angle from vertical at a sensor coordinate (pixel p spans p to p+1)."""
        return math.radians(self.tilt_degrees) + math.atan((coordinate - LINE_PIXELS / 2) / self.focal)

    def slope(self, coordinate):
        return math.tan(self.angle(coordinate))

    def coordinate(self, angle):
        return LINE_PIXELS / 2 + self.focal * math.tan(angle - math.radians(self.tilt_degrees))

    def ray_table(self):
        """256 ray-table words; entry k holds the slope at pixel 4k and its change over four pixels.

        An edge position p (1/16 pixel) sits at sensor coordinate p/16 + 0.5, the
        centre of its pixel. Each step is taken from the rounded slopes of two
        neighbouring entries, so interpolation meets the next entry exactly.
        """
        slopes = [round(self.slope(4 * k + 0.5) * SLOPE_ONE) for k in range(257)]
        return [make_entry(slopes[k], slopes[k + 1] - slopes[k]) for k in range(256)]


# Cameras 0 to 3 stand in a row across the roof, so pair A (0, 2) and pair B
# (1, 3) have the same 900 mm baseline. The outer cameras have narrower lenses
# to keep the slope step of their far pixels inside 12 bits.
CAMERAS = (
    Camera(x=-675, tilt_degrees=33.0, half_view_degrees=35.0),
    Camera(x=-225, tilt_degrees=11.0, half_view_degrees=47.0),
    Camera(x=225, tilt_degrees=-11.0, half_view_degrees=47.0),
    Camera(x=675, tilt_degrees=-33.0, half_view_degrees=35.0),
)


def ratio_register(numerator, denominator):
    return round(numerator * SLOPE_ONE / denominator)


def geometry_settings(cameras=CAMERAS):
    """Configuration registers that follow from the camera geometry."""
    x0, x1, x2, x3 = (camera.x for camera in cameras)
    baseline = round(x2 - x0)
    return Settings(
        edge_threshold=64,
        line_window=85,
        disp_min=math.ceil(baseline * SLOPE_ONE / HEIGHT_MAX),
        disp_max=math.floor(baseline * SLOPE_ONE / HEIGHT_MIN),
        baseline_a=baseline,
        ratio_1=ratio_register(x1 - x0, baseline),
        ratio_3=ratio_register(x3 - x0, baseline),
        slope_tol=0x200,
        merge_width=20,
        merge_height=20,
        x_offset=round(x0),
        h_offset=CAMERA_HEIGHT,
        gate_x=60,
        gate_h=60,
        max_miss=4,
    )


def ray_tables(cameras=CAMERAS):
    return [camera.ray_table() for camera in cameras]


@dataclass
class Wire:
    """A wire as seen in one line: centre position in mm above rail, width and grey level."""

    x: float
    height: float
    width: float = 12.0
    level: float = 40.0


def _normal_cdf(z):
    return 0.5 * (1.0 + np.vectorize(math.erf)(z / math.sqrt(2.0)))


def _cdf_integral(z):
    """Integral of the standard normal CDF up to z."""
    return z * _normal_cdf(z) + np.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)


def wire_span(camera, wire):
    """Sensor coordinates (low, high) covered by a wire, or None when outside the view."""
    dx = wire.x - camera.x
    dz = wire.height - CAMERA_HEIGHT
    centre = math.atan2(dx, dz)
    half = math.asin(min(1.0, (wire.width / 2) / math.hypot(dx, dz)))
    low = camera.coordinate(centre - half)
    high = camera.coordinate(centre + half)
    if high < -8 or low > LINE_PIXELS + 8:
        return None
    return low, high


def render_line(camera, wires, rng, sky=(200.0, 180.0), blur=0.7, noise=1.0):
    """One 1,024-pixel line of 8-bit pixels.

    The sky runs linearly from sky[0] to sky[1] across the line. Each wire is a
    box in sensor coordinates, blurred by a Gaussian of `blur` pixels and
    integrated over each pixel; later wires cover earlier ones.
    """
    value = np.linspace(sky[0], sky[1], LINE_PIXELS)
    for wire in wires:
        span = wire_span(camera, wire)
        if span is None:
            continue
        low, high = span
        first = max(0, int(math.floor(low - 6 * blur)) - 1)
        last = min(LINE_PIXELS, int(math.ceil(high + 6 * blur)) + 2)
        if first >= last:
            continue
        pixel = np.arange(first, last, dtype=float)
        cover = blur * (_cdf_integral((high - pixel) / blur) - _cdf_integral((high - pixel - 1) / blur)
                        - _cdf_integral((low - pixel) / blur) + _cdf_integral((low - pixel - 1) / blur))
        cover = np.clip(cover, 0.0, 1.0)
        value[first:last] += (wire.level - value[first:last]) * cover
    value += rng.normal(0.0, noise, LINE_PIXELS)
    return np.clip(np.rint(value), 0, 255).astype(np.uint8)


def render(wires_by_line, rng, cameras=CAMERAS, **options):
    """Pixels of every line and camera, shape (lines, 4, 1024)."""
    pixels = np.zeros((len(wires_by_line), len(cameras), LINE_PIXELS), dtype=np.uint8)
    for index, wires in enumerate(wires_by_line):
        for k, camera in enumerate(cameras):
            pixels[index, k] = render_line(camera, wires, rng, **options)
    return pixels
