"""Wire ends that KLayout's DEF reader shortens, and their repair.

The DEF reader joins a wire's end segment to the segment before it when the end segment is shorter than half
the wire's width and its end extension is below half the width (a 3 nm M2 stub with extension 0, as the detailed
router writes after some via moves). The joined path keeps only the outer extensions, so the half-width extension
at the point between the two segments is lost. The database, and the sign-off that reads it, give every segment
its own extension at each interior point: the GDS then lacks a sliver of up to half the width beyond that point.

Only joined paths have more than two points (the reader writes every other wire as straight segments), so each
path of more than two points is put back as its segments, each with half the width of extension at every
interior point and the path's own extensions at its two ends.
"""

import pya


def split_joined_paths(layout, cell):
    """Replace each path of more than two points in cell by its segments; return the list of (layer, net, path)."""
    replaced = []
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        joined = [shape for shape in shapes.each() if shape.is_path() and shape.path.num_points() > 2]
        # The paths are copied and erased before any segment is inserted, so no shape reference goes stale.
        copies = [(shape.path, shape.prop_id, shape.property(1)) for shape in joined]
        for shape in joined:
            shapes.erase(shape)
        for path, properties, net in copies:
            points = list(path.each_point())
            half = path.width // 2
            replaced.append((str(layout.get_info(layer_index)), net, str(path)))
            for index in range(len(points) - 1):
                begin = path.bgn_ext if index == 0 else half
                end = path.end_ext if index == len(points) - 2 else half
                segment = pya.Path([points[index], points[index + 1]], path.width, begin, end, path.round)
                if properties:
                    shapes.insert(segment, properties)
                else:
                    shapes.insert(segment)
    return replaced
