#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmul_lane.h"
#include "verilated.h"

namespace {

constexpr int kWords = 12;
constexpr uint64_t kLatency = 156;

using Word = std::array<uint32_t, kWords>;

struct Vector {
  Word a, b, expected;
};

struct Pending {
  uint64_t cycle;
  size_t index;
};

bool parse_hex(const std::string& text, Word& word) {
  if (text.size() != 96) return false;
  for (int i = 0; i < kWords; i++) {
    const std::string chunk = text.substr(96 - 8 * (i + 1), 8);
    char* end = nullptr;
    word[i] = static_cast<uint32_t>(std::strtoul(chunk.c_str(), &end, 16));
    if (*end != '\0') return false;
  }
  return true;
}

std::string to_hex(const Word& word) {
  std::string text;
  char buffer[9];
  for (int i = kWords - 1; i >= 0; i--) {
    std::snprintf(buffer, sizeof buffer, "%08x", word[i]);
    text += buffer;
  }
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS [SEED]\n", argv[0]);
    return 2;
  }

  std::vector<Vector> vectors;
  std::ifstream input(argv[1]);
  std::string a_text, b_text, r_text;
  while (input >> a_text >> b_text >> r_text) {
    Vector vector;
    if (!parse_hex(a_text, vector.a) || !parse_hex(b_text, vector.b) ||
        !parse_hex(r_text, vector.expected)) {
      std::fprintf(stderr, "FAIL: unparsed vector line %zu\n", vectors.size() + 1);
      return 1;
    }
    vectors.push_back(vector);
  }
  if (!input.eof() || vectors.empty()) {
    std::fprintf(stderr, "FAIL: cannot read vectors from %s\n", argv[1]);
    return 1;
  }

  const unsigned seed = argc > 2 ? static_cast<unsigned>(std::strtoul(argv[2], nullptr, 0)) : 1;
  std::mt19937_64 rng(seed);

  auto context = std::make_unique<VerilatedContext>();
  auto lane = std::make_unique<Vmul_lane>(context.get());

  auto tick = [&]() {
    lane->clk = 0;
    lane->eval();
    lane->clk = 1;
    lane->eval();
  };

  // reset
  lane->rst_n = 0;
  lane->start = 0;
  lane->clk = 0;
  lane->eval();
  for (int i = 0; i < 4; i++) tick();
  lane->rst_n = 1;
  tick();

  // three phases: every start as early as allowed, random gaps, then one
  // residue at a time. a residue may start again exactly kLatency cycles on.
  std::array<uint64_t, 3> next_allowed = {0, 0, 0};
  std::deque<Pending> pending;
  size_t issued = 0, checked = 0, errors = 0, back_to_back = 0;
  std::array<size_t, 3> per_residue = {0, 0, 0};
  std::array<uint64_t, 3> last_start = {~0ull, ~0ull, ~0ull};
  const size_t dense_end = vectors.size() / 3;
  const size_t gap_end = 2 * vectors.size() / 3;
  int single_residue = 0;

  uint64_t cycle = 0;
  const uint64_t limit = 400 * vectors.size() + 10 * kLatency;
  while ((issued < vectors.size() || !pending.empty()) && cycle < limit) {
    // outputs of this cycle
    const bool expect = !pending.empty() && pending.front().cycle + kLatency == cycle;
    if (lane->done && !expect) {
      std::fprintf(stderr, "FAIL: cycle %llu: done without a start at %lld\n",
                   static_cast<unsigned long long>(cycle),
                   static_cast<long long>(cycle) - static_cast<long long>(kLatency));
      errors++;
    } else if (!lane->done && expect) {
      std::fprintf(stderr, "FAIL: cycle %llu: no done for vector %zu started at %llu\n",
                   static_cast<unsigned long long>(cycle), pending.front().index,
                   static_cast<unsigned long long>(pending.front().cycle));
      errors++;
      pending.pop_front();
    } else if (expect) {
      const Vector& vector = vectors[pending.front().index];
      Word got;
      for (int i = 0; i < kWords; i++) got[i] = lane->result[i];
      if (got != vector.expected) {
        if (errors < 10)
          std::fprintf(stderr, "FAIL: vector %zu\n  a   %s\n  b   %s\n  exp %s\n  got %s\n",
                       pending.front().index, to_hex(vector.a).c_str(), to_hex(vector.b).c_str(),
                       to_hex(vector.expected).c_str(), to_hex(got).c_str());
        errors++;
      }
      checked++;
      pending.pop_front();
    }

    // inputs of this cycle
    const int residue = static_cast<int>(cycle % 3);
    bool go = false;
    if (issued < vectors.size() && cycle >= next_allowed[residue]) {
      if (issued < dense_end) {
        go = true;
      } else if (issued < gap_end) {
        go = rng() % 4 == 0;
      } else {
        if (rng() % 200 == 0) single_residue = static_cast<int>(rng() % 3);
        go = residue == single_residue && rng() % 2 == 0;
      }
    }

    lane->start = go;
    if (go) {
      const Vector& vector = vectors[issued];
      for (int i = 0; i < kWords; i++) {
        lane->a[i] = vector.a[i];
        lane->b[i] = vector.b[i];
      }
      pending.push_back({cycle, issued});
      if (last_start[residue] != ~0ull && cycle == last_start[residue] + kLatency) back_to_back++;
      last_start[residue] = cycle;
      next_allowed[residue] = cycle + kLatency;
      per_residue[residue]++;
      issued++;
    } else {
      // operands outside a start cycle carry noise below 2^381
      for (int i = 0; i < kWords; i++) {
        lane->a[i] = static_cast<uint32_t>(rng());
        lane->b[i] = static_cast<uint32_t>(rng());
      }
      lane->a[kWords - 1] &= 0x1fffffff;
      lane->b[kWords - 1] &= 0x1fffffff;
    }

    tick();
    cycle++;
  }

  // a late or spurious done after the last expected result
  for (uint64_t extra = 0; extra < 2 * kLatency; extra++) {
    if (lane->done) {
      std::fprintf(stderr, "FAIL: cycle %llu: done after the last result\n",
                   static_cast<unsigned long long>(cycle));
      errors++;
    }
    lane->start = 0;
    tick();
    cycle++;
  }

  lane->final();
  std::printf("starts %zu (residues %zu %zu %zu, back-to-back %zu), results checked %zu, errors %zu, cycles %llu\n",
              issued, per_residue[0], per_residue[1], per_residue[2], back_to_back, checked, errors,
              static_cast<unsigned long long>(cycle));
  if (errors != 0 || checked != vectors.size() || issued != vectors.size()) {
    std::printf("mul_lane: FAIL\n");
    return 1;
  }
  std::printf("mul_lane: PASS\n");
  return 0;
}
