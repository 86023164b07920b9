# ============================================================================
# test_broadcast.py : send rule of the table broadcast register
# ============================================================================

import random

from model.ffe_model import TableBroadcast

GROUPS = 4
ZERO   = [[0] * 7 for _ in range(GROUPS)]


# ---------------------------------------------------------------- replay
def replay(changes, edges):
    """Tile tables and loads after each edge from a core reset whose last edge is 0.

    A change at edge n sets master entry n mod 7 of group 0 to 16 n, so the
    tile tables show which changes they carry.
    """
    broadcast = TableBroadcast(3 * GROUPS)
    broadcast.clear(ZERO)
    master = [list(entries) for entries in ZERO]
    tiles = [[list(entries) for entries in broadcast.tiles.tables]]
    loads = [False]
    for edge in range(1, edges):
        changed = edge in changes
        broadcast.edge(master, changed)
        if changed:
            master = [list(entries) for entries in master]
            master[0][edge % 7] = 16 * edge
        tiles.append([list(entries) for entries in broadcast.tiles.tables])
        loads.append(broadcast.loaded)
    return tiles, loads


def arrival(tiles, change):
    for edge in range(change, len(tiles)):
        if tiles[edge][0][change % 7] == change:
            return edge
    return None


def load_edges(loads):
    return [edge for edge, loaded in enumerate(loads) if loaded]


# ---------------------------------------------------------------- single changes
def test_reset_sends_the_cleared_tables_once():
    tiles, loads = replay(set(), 12)
    assert load_edges(loads) == [1]
    assert all(table == ZERO for table in tiles)


def test_change_reaches_tiles_three_edges_later():
    tiles, loads = replay({6}, 14)
    assert load_edges(loads) == [1, 7]
    assert arrival(tiles, 6) == 9
    assert tiles[8] == ZERO


def test_change_at_a_send_edge_reaches_tiles_four_edges_later():
    # the reset's own send takes place at edge 1
    tiles, loads = replay({1}, 10)
    assert load_edges(loads) == [1, 3]
    assert arrival(tiles, 1) == 5


def test_change_at_the_edge_after_a_send_reaches_tiles_three_edges_later():
    tiles, loads = replay({2}, 10)
    assert load_edges(loads) == [1, 3]
    assert arrival(tiles, 2) == 5


def test_changes_on_consecutive_edges():
    tiles, loads = replay({5, 6, 7}, 14)
    assert load_edges(loads) == [1, 6, 8]
    assert [arrival(tiles, change) for change in (5, 6, 7)] == [8, 10, 10]


# ---------------------------------------------------------------- any order of changes
def test_random_changes_follow_the_send_rule():
    rng = random.Random(3)
    edges = 400
    changes = {edge for edge in range(1, edges) if rng.random() < 0.3}
    tiles, loads = replay(changes, edges)
    sends = load_edges(loads)

    assert all(later - earlier >= 2 for earlier, later in zip(sends, sends[1:]))
    for edge in range(1, edges):
        if tiles[edge] != tiles[edge - 1]:
            assert edge - 2 in sends, edge
    for change in changes:
        if change + 5 >= edges:
            continue
        expected = change + 4 if change in sends else change + 3
        assert arrival(tiles, change) == expected, change
