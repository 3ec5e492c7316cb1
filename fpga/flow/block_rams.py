# block RAM sites of the store, the ROM and the microprogram store, shared by the image's floorplan
# and the out-of-context runs; each function yields (cell, EBR row, index along the row)

STORE_COLUMNS = 11


# bank A of the three contexts side by side along row 22, bank B and the ROM column beside it
# along row 46, columns in ascending order
def store_sites(store, rom=None):
    for column in range(STORE_COLUMNS):
        first = round(column * 52 / STORE_COLUMNS)
        for context in range(3):
            yield f"{store}g_context[{context}].u_bank_a.memory.0.{column}", 22, first + context
            yield f"{store}g_context[{context}].u_bank_b.memory.0.{column}", 46, first + context
        if rom is not None:
            yield f"{rom}memory.0.{column}", 46, first + 3


# The static placer at times left half of these block RAMs stacked for thousands of iterations, so
# they take the 16 sites of row 82 from x 31, where a converged placement put them, in name order.
def microprogram_sites(cells, uprog, row_sites):
    names = sorted((name for name, kind in cells.items() if kind == "DP16KD" and name.startswith(uprog)),
                   key=lambda name: int(name.rsplit(".", 1)[1]))
    if len(names) != 16:
        raise RuntimeError(f"floorplan: the microprogram store has {len(names)} block RAMs")
    first = next(index for index, (x, _) in enumerate(row_sites) if x >= 31)
    for offset, name in enumerate(names):
        yield name, 82, first + offset
