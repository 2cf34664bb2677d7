from .registers import Settings, config_writes, settings_from_writes, ray_table_writes, to_signed
from .edge import extract_edges, candidates as edge_candidates, gradient, pack_edge, unpack_edge
from .ray import lookup_ray, lookup_rays, make_entry, split_entry, pack_ray, unpack_ray, pack_header
from .matcher import match, triangulate, merge, pack_point, unpack_point
from .tracker import Tracker, Record, pack_record, unpack_record

EDGES_PER_LINE = 12
