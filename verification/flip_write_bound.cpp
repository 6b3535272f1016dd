// Worst-case write time of one ring flip unit (specification, Ring budget and
// Tile ring operations). The ports of SRAM A and its partner B, which share one
// write path, follow the arbitration cycle by cycle, while an adversary picks
// the intake's writes (each SRAM in turn, at least two cycles apart, announced
// a cycle ahead), the output's reads (likewise, never to the SRAM that the
// intake writes in that cycle), the intake's group reads in any number, and
// whether B has flips to write. A always has flips to write. Dynamic
// programming over every choice gives f(L), the fewest writes of A in L
// cycles, and T(W), the least L with f(L) >= W, which must stay within
// 4 W + 3. The rules of release 1.1 are kept as --arbitration turns; the RTL's
// assertions ring_flip_write_free and ring_pair_one_writer check the two
// rules that the model takes for granted.
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

const int kSpacing = 6;  // cycles between accesses to A and to B by one source
const int kInfinity = 1 << 29;

struct State {
  int pending_a, pending_b, turn;
  int write_now, read_now;      // 0 none, 1 A, 2 B: the intake write and output read of this cycle
  int write_next_sram, write_gap;  // the SRAM of the pair that the intake writes next, cycles since its last
  int read_next_sram, read_gap;
};

int encode(const State& s) {
  int k = s.pending_a;
  k = k * 2 + s.pending_b;
  k = k * 2 + s.turn;
  k = k * 3 + s.write_now;
  k = k * 3 + s.read_now;
  k = k * 2 + s.write_next_sram;
  k = k * (kSpacing + 1) + s.write_gap;
  k = k * 2 + s.read_next_sram;
  k = k * (kSpacing + 1) + s.read_gap;
  return k;
}

const int kStates = 2 * 2 * 2 * 3 * 3 * 2 * (kSpacing + 1) * 2 * (kSpacing + 1);

State decode(int k) {
  State s;
  s.read_gap = k % (kSpacing + 1); k /= kSpacing + 1;
  s.read_next_sram = k % 2; k /= 2;
  s.write_gap = k % (kSpacing + 1); k /= kSpacing + 1;
  s.write_next_sram = k % 2; k /= 2;
  s.read_now = k % 3; k /= 3;
  s.write_now = k % 3; k /= 3;
  s.turn = k % 2; k /= 2;
  s.pending_b = k % 2; k /= 2;
  s.pending_a = k;
  return s;
}

}  // namespace

int main(int argc, char** argv) {
  bool slots = true;
  bool group_reads = true;
  int max_writes = 190;  // above the 133 that the watch can count for one SRAM
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--arbitration" && i + 1 < argc) {
      std::string value = argv[++i];
      if (value == "slots") {
        slots = true;
      } else if (value == "turns") {
        slots = false;
      } else {
        std::fprintf(stderr, "unknown arbitration %s\n", value.c_str());
        std::printf("FLIP BOUND FAIL\n");
        return 2;
      }
    } else if (arg == "--no-group-reads") {
      group_reads = false;
    } else if (arg == "--writes" && i + 1 < argc) {
      max_writes = std::atoi(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: flip_write_bound [--arbitration slots|turns] [--no-group-reads] [--writes N]\n");
      std::printf("FLIP BOUND FAIL\n");
      return 2;
    }
  }
  const int max_cycles = 4 * max_writes + 3;

  // best[k]: fewest writes of A so far over the paths that end in state k
  std::vector<int> best(kStates, kInfinity), next(kStates, kInfinity);
  for (int k = 0; k < kStates; k++) {
    State s = decode(k);
    // a source that acts in this cycle has its gap at zero and points to the other SRAM
    if (s.write_now != 0 && !(s.write_gap == 0 && s.write_next_sram == (s.write_now == 1 ? 1 : 0))) continue;
    if (s.write_now == 0 && s.write_gap == 0) continue;
    if (s.read_now != 0 && !(s.read_gap == 0 && s.read_next_sram == (s.read_now == 1 ? 1 : 0))) continue;
    if (s.read_now == 0 && s.read_gap == 0) continue;
    if (s.write_now != 0 && s.write_now == s.read_now) continue;
    if (slots && s.pending_b && s.pending_a) continue;
    best[k] = 0;
  }

  std::vector<int> fewest(max_cycles + 1, 0);
  for (int cycle = 1; cycle <= max_cycles; cycle++) {
    const int phase = cycle % 2;  // A may read in phase 0, B in phase 1
    std::fill(next.begin(), next.end(), kInfinity);
    int least = kInfinity;
    for (int k = 0; k < kStates; k++) {
      const int writes = best[k];
      if (writes >= kInfinity) continue;
      const State s = decode(k);
      const int done = writes + s.pending_a;  // A's flip write of this cycle
      least = std::min(least, done);
      for (int write_next = 0; write_next < 3; write_next++) {
        if (write_next != 0 && (write_next - 1 != s.write_next_sram || s.write_gap + 1 < kSpacing)) continue;
        for (int read_next = 0; read_next < 3; read_next++) {
          if (read_next != 0 && (read_next - 1 != s.read_next_sram || s.read_gap + 1 < kSpacing)) continue;
          if (write_next != 0 && write_next == read_next) continue;
          for (int b_has_flips = 0; b_has_flips < 2; b_has_flips++) {
            for (int group = 0; group < (group_reads ? 3 : 1); group++) {  // intake read of none, A or B
              const bool taken_a = s.write_now == 1 || s.read_now == 1;
              const bool taken_b = s.write_now == 2 || s.read_now == 2;
              const bool bus_next = write_next != 0;
              bool want_a = !taken_a && !s.pending_a && !bus_next && read_next != 1;
              bool want_b = !taken_b && !s.pending_b && b_has_flips && !bus_next && read_next != 2;
              bool read_a, read_b;
              if (slots) {
                read_a = want_a && (phase == 0 || !want_b);
                read_b = want_b && (phase == 1 || !want_a);
                // an intake read takes only a port that the flip unit leaves
                if (group == 1 && (taken_a || s.pending_a || read_a)) continue;
                if (group == 2 && (taken_b || s.pending_b || read_b)) continue;
              } else {
                // an intake read goes first and bars the flip read
                if (group == 1 && (taken_a || s.pending_a)) continue;
                if (group == 2 && (taken_b || s.pending_b)) continue;
                want_a = want_a && group != 1;
                want_b = want_b && group != 2;
                read_a = want_a && !(want_b && s.turn);
                read_b = want_b && !(want_a && !s.turn);
              }
              State n;
              n.pending_a = read_a;
              n.pending_b = read_b;
              n.turn = slots ? 0 : (read_a ? 1 : read_b ? 0 : s.turn);
              n.write_now = write_next;
              n.read_now = read_next;
              n.write_next_sram = write_next != 0 ? (write_next == 1 ? 1 : 0) : s.write_next_sram;
              n.write_gap = write_next != 0 ? 0 : std::min(s.write_gap + 1, kSpacing);
              n.read_next_sram = read_next != 0 ? (read_next == 1 ? 1 : 0) : s.read_next_sram;
              n.read_gap = read_next != 0 ? 0 : std::min(s.read_gap + 1, kSpacing);
              const int key = encode(n);
              next[key] = std::min(next[key], done);
            }
          }
        }
      }
    }
    fewest[cycle] = least;
    best.swap(next);
  }

  bool pass = true;
  int worst_excess = -kInfinity;
  int worst_writes = 0;
  int too_long = 0;
  for (int w = 1; w <= max_writes; w++) {
    int time = -1;
    for (int cycle = 1; cycle <= max_cycles; cycle++) {
      if (fewest[cycle] >= w) {
        time = cycle;
        break;
      }
    }
    if (time < 0) {
      too_long = w;
      break;
    }
    if (time - 4 * w > worst_excess) {
      worst_excess = time - 4 * w;
      worst_writes = w;
    }
    if (w <= 12 || w % 32 == 0 || w == max_writes) std::printf("W = %d: T = %d cycles\n", w, time);
  }
  if (too_long != 0) {
    std::printf("arbitration %s: W = %d takes more than %d cycles\n", slots ? "slots" : "turns", too_long, max_cycles);
    pass = false;
  } else {
    std::printf("arbitration %s: the largest T(W) - 4 W is %d, at W = %d, against 3\n", slots ? "slots" : "turns",
                worst_excess, worst_writes);
  }
  if (worst_excess > 3) pass = false;
  std::printf("FLIP BOUND %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
