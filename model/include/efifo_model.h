/* ============================================================================
 * efifo_model.h
 * C interface of the elasticity reference model
 * ========================================================================= */

#ifndef EFIFO_MODEL_H
#define EFIFO_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* ---------------------------------------------------------------------------
 * Sizes and word fields
 * ------------------------------------------------------------------------ */
#define EFIFO_PORTS 4
#define EFIFO_LANES 4

#define EFIFO_WORD_DATA(w)    ((uint32_t)((w) & 0xFFFFFFFFull))
#define EFIFO_WORD_CONTROL(w) ((unsigned)(((w) >> 32) & 0xFu))
#define EFIFO_WORD_CLASS(w)   ((unsigned)(((w) >> 36) & 0x7u))
#define EFIFO_WORD_FLAG(w)    ((unsigned)(((w) >> 39) & 0x1u))

enum efifo_class {
  EFIFO_DATA = 0, EFIFO_SOF = 1, EFIFO_EOF = 2, EFIFO_FILL = 3,
  EFIFO_SIGNAL = 4, EFIFO_SEQ = 5, EFIFO_MARK = 6, EFIFO_ERROR = 7,
  EFIFO_MIXED = 8
};

/* Ports 0 and 1 are H0 and H1 (host receive side 0), 2 and 3 are L0 and L1
 * (line receive side 1). */
#define EFIFO_SIDE_OF_PORT(p) ((p) >> 1)

/* ---------------------------------------------------------------------------
 * Configuration, counters
 * ------------------------------------------------------------------------ */
typedef struct {
  int mode;          /* 0 8b/10b, 1 257b */
  int watermark;     /* 0 selects the mode default */
  int hysteresis;
  int min_gap;
  int recognition;
  int limit;
} efifo_config;

typedef struct {
  uint64_t columns_in;
  uint64_t columns_out;
  uint64_t deletions;
  uint64_t insertions;
  uint64_t underflows;
  uint64_t overflows;
  uint64_t lost_drains;
  uint64_t aborts;
  uint64_t flushes;
  uint64_t violations;
} efifo_counters;

typedef struct efifo_model efifo_model;

/* ---------------------------------------------------------------------------
 * Life cycle
 * ------------------------------------------------------------------------ */
efifo_model *efifo_model_create(void);
void efifo_model_destroy(efifo_model *model);
void efifo_model_configure(efifo_model *model, int port, const efifo_config *config);

/* ---------------------------------------------------------------------------
 * Stimulus
 *
 * efifo_model_write: one column written into the elastic bank of a port at a
 * receive word clock edge at time_ps. words[lane] holds the 40-bit word.
 *
 * efifo_model_tx_tick: one rising edge of the transmit word clock at time_ps.
 * reset is the transmit domain reset as seen by the flops at that edge, and
 * lost holds the clock monitor's lost flag of side 0 in bit 0 and side 1 in
 * bit 1, and the synchronized not-aligned flag of port p in bit 4 + p, all as
 * held before the edge. An 8b/10b port decides its slots on its phase
 * counter and a 257b port on the block schedule of efifo_257b_decision.
 *
 * efifo_model_tx_tick_slots: as efifo_model_tx_tick, except that bit p of
 * slots marks a slot decision of port p at this edge, as the design made it.
 * The bit is used for a 257b port and ignored for an 8b/10b port. A given
 * decision that differs from the block schedule is still followed, and it
 * counts a violation of the port.
 *
 * efifo_model_configure with a mode other than the port's current one acts
 * as a transmit reset of that port alone at the next tick, so the testbench
 * calls it at the edge where the transmit copy of the mode changes. The edge
 * after that reset is edge 0 of the new mode.
 *
 * Calls are made in time order, except that a write and a tick at the same
 * time may come in either order: the model orders them by time_ps.
 * ------------------------------------------------------------------------ */
void efifo_model_write(efifo_model *model, int port, uint64_t time_ps,
                       const uint64_t words[EFIFO_LANES]);
void efifo_model_tx_tick(efifo_model *model, uint64_t time_ps, int reset, int lost);
void efifo_model_tx_tick_slots(efifo_model *model, uint64_t time_ps, int reset, int lost,
                               int slots);

/* ---------------------------------------------------------------------------
 * Predictions
 *
 * efifo_model_pop_column: the next column sent by the engine of a port, in
 * order. Returns 1 and fills words and op (0 sent, 1 inserted copy, 2 sent
 * after a deletion, 3 generated, 4 abort, 5 deleted), or 0 when none is
 * pending. Op 5 appears only after efifo_model_keep_deleted(model, 1). It
 * carries the deleted head column, just before the column sent in its slot.
 *
 * efifo_model_pop_code: the next 10-bit code group sent on a lane, first bit
 * in bit 9. On an 8b/10b port these are four code groups per sent column, as
 * the transmit lane encodes them with its running disparity. On a 257b port
 * they are the tx_group values of the lane, one per transmit edge from edge
 * 8 after a transmit reset or a mode change. Returns 1 or 0 as above.
 * ------------------------------------------------------------------------ */
int efifo_model_pop_column(efifo_model *model, int port, uint64_t words[EFIFO_LANES], int *op);
int efifo_model_pop_code(efifo_model *model, int port, int lane, uint32_t *code);
void efifo_model_keep_deleted(efifo_model *model, int keep);

/* ---------------------------------------------------------------------------
 * Results
 *
 * The model checks the invariants on every column that it handles. A broken
 * invariant increments the violations counter, and efifo_model_last_error
 * returns its description, or an empty string.
 * ------------------------------------------------------------------------ */
void efifo_model_counters(const efifo_model *model, int port, efifo_counters *counters);
const char *efifo_model_last_error(const efifo_model *model);

/* ---------------------------------------------------------------------------
 * Line coding helpers, shared by the model and its DPI users
 * ------------------------------------------------------------------------ */
unsigned efifo_classify(uint32_t data, unsigned control);
uint32_t efifo_encode_8b10b(unsigned byte, int k, int *disparity);

/* disparity holds -1 for RD- and +1 for RD+, and any value at or below 0
 * reads as RD-. The decoder returns 0 for a code group that is invalid or
 * breaks the running disparity, and then gives K30.7 (0xFE, k set). */
int efifo_decode_8b10b(uint32_t code, int *disparity, unsigned *byte, int *k);

/* Classifier of one lane, with the previous word other than MARK kept in
 * history (zero it before the first word). Returns the 40-bit word. */
typedef struct {
  uint32_t data;
  int sequence;
} efifo_lane_history;

uint64_t efifo_lane_word(efifo_lane_history *history, uint32_t data, unsigned control,
                         int coding_error);
unsigned efifo_column_class(const uint64_t words[EFIFO_LANES]);

/* ---------------------------------------------------------------------------
 * 256b/257b line code
 *
 * A block is 257 line bits, bits[0] the header and bits[1..256] the payload,
 * in the order of transmission. Words are 40-bit words of which only the data
 * and control fields are read.
 *
 * efifo_scrambler holds the last 58 scrambled bits, the latest in bit 0. It
 * serves the scrambler x^58 + x^39 + 1 and the descrambler alike.
 * efifo_scrambler_reset sets it to all ones, the transmitter state at edge 0.
 * efifo_scramble_bit takes a payload bit and returns the bit sent, and
 * efifo_descramble_bit takes a received payload bit and returns the data
 * bit. The descrambler is correct from the 59th bit whatever its start.
 *
 * efifo_257b_encode packs eight words of one lane into a block and scrambles
 * its payload on scrambler, or leaves it plain when scrambler is NULL. A
 * block with a word that is neither data (control 0000) nor an ordered set
 * (control 1000, first byte 0xBC) is sent as an error block, and the call
 * returns 0. It returns 1 for a valid block.
 *
 * efifo_257b_decision returns 1 when edge, counted from edge 0 of a 257b
 * port, is a slot decision edge. Column 8b + w is decided at edge
 * 2 + floor((257 b + 32 w) / 10), so decisions are 3 or 4 edges apart.
 * ------------------------------------------------------------------------ */
#define EFIFO_BLOCK_BITS 257
#define EFIFO_BLOCK_WORDS 8

typedef struct {
  uint64_t history;
} efifo_scrambler;

void efifo_scrambler_reset(efifo_scrambler *scrambler);
unsigned efifo_scramble_bit(efifo_scrambler *scrambler, unsigned bit);
unsigned efifo_descramble_bit(efifo_scrambler *scrambler, unsigned bit);
int efifo_257b_encode(const uint64_t words[EFIFO_BLOCK_WORDS], efifo_scrambler *scrambler,
                      uint8_t bits[EFIFO_BLOCK_BITS]);
int efifo_257b_decision(uint64_t edge);

/* ---------------------------------------------------------------------------
 * 257b receive lane
 *
 * efifo_257b_decode_bit takes one line bit of a lane, first bit first, and
 * returns a set of the flags below. With EFIFO_257B_WORD it has written the
 * delivered word, classified as by efifo_lane_word, to *word.
 *
 * The decoder hunts for the block boundary. The block after a reset or a
 * slip is skipped while the descrambler fills, and an invalid block slips
 * the boundary by one bit at its end. Lock is gained at the end of the 64th
 * consecutive valid block, and words are delivered from the next block on,
 * each at its last bit. While locked, blocks are counted in windows of 64
 * from the lock, and the end of the 16th invalid block of a window loses
 * lock and slips the boundary.
 *
 * A block is invalid at its mask when the header is 0 and the mask 0x00, and
 * at the first byte of an ordered set after the first that is not 0xBC.
 * From there to the end of the block every word is delivered as an ERROR
 * word (data 0xFEFEFEFE, control 1111, flag set), and an invalid block while
 * locked returns EFIFO_257B_CODE_ERROR once, at that bit. In a block with
 * header 0 and mask 0x00 word 0 is taken as 24 bits long, as if it were the
 * first ordered set, so the eight words still fill the payload. The history
 * of the classifier is cleared while the decoder is not locked.
 *
 * The fields are read-only for the caller. efifo_257b_decoder_reset clears
 * them, which starts a hunt at the next bit.
 * ------------------------------------------------------------------------ */
#define EFIFO_257B_WORD       1
#define EFIFO_257B_CODE_ERROR 2
#define EFIFO_257B_LOCK       4
#define EFIFO_257B_UNLOCK     8

typedef struct {
  int locked;
  uint64_t slips;
  uint64_t invalid_blocks;
  efifo_scrambler descrambler;
  efifo_lane_history classifier;
  unsigned position;
  unsigned header;
  unsigned mask;
  unsigned first;
  unsigned word;
  unsigned count;
  uint32_t data;
  int invalid;
  int skip;
  int slip;
  unsigned valid_run;
  unsigned window;
  unsigned window_invalid;
} efifo_257b_decoder;

void efifo_257b_decoder_reset(efifo_257b_decoder *decoder);
int efifo_257b_decode_bit(efifo_257b_decoder *decoder, unsigned bit, uint64_t *word);

/* ---------------------------------------------------------------------------
 * Port deskew
 *
 * efifo_deskew_write: one word written into the deskew bank of a lane at a
 * receive word clock cycle. Cycles never decrease. efifo_deskew_pop_column
 * returns the aligned columns in order, each with the cycle at which it can
 * be read. window_cycles 0 selects 116 cycles, the 8b/10b window, and a
 * 257b port takes EFIFO_DESKEW_WINDOW_257B.
 * ------------------------------------------------------------------------ */
#define EFIFO_DESKEW_WINDOW_8B10B 116
#define EFIFO_DESKEW_WINDOW_257B  93

typedef struct efifo_deskew efifo_deskew;

efifo_deskew *efifo_deskew_create(unsigned window_cycles);
void efifo_deskew_destroy(efifo_deskew *deskew);
void efifo_deskew_write(efifo_deskew *deskew, int lane, uint64_t cycle, uint64_t word);
int efifo_deskew_pop_column(efifo_deskew *deskew, uint64_t words[EFIFO_LANES], uint64_t *cycle);
uint64_t efifo_deskew_misaligned(const efifo_deskew *deskew);
int efifo_deskew_aligned(const efifo_deskew *deskew);

/* ---------------------------------------------------------------------------
 * Output queues and interface misuse
 *
 * efifo_model_keep_output: 0 stops and empties the column or code queues,
 * for long runs that read only the counters. efifo_model_misuse counts calls
 * on ports that do not exist and calls out of time order.
 * ------------------------------------------------------------------------ */
void efifo_model_keep_output(efifo_model *model, int columns, int codes);
uint64_t efifo_model_misuse(const efifo_model *model);

/* ---------------------------------------------------------------------------
 * DPI entry points, with one global model for a testbench
 * ------------------------------------------------------------------------ */
void efifo_dpi_create(void);
void efifo_dpi_configure(int port, int mode, int watermark, int hysteresis,
                         int min_gap, int recognition, int limit);
void efifo_dpi_write(int port, uint64_t time_ps, uint64_t word0, uint64_t word1,
                     uint64_t word2, uint64_t word3);
void efifo_dpi_tx_tick(uint64_t time_ps, int reset, int lost);
void efifo_dpi_tx_tick_slots(uint64_t time_ps, int reset, int lost, int slots);
void efifo_dpi_keep_deleted(int keep);
int efifo_dpi_pop_code(int port, int lane, int *code);
int efifo_dpi_pop_column(int port, uint64_t *word0, uint64_t *word1,
                         uint64_t *word2, uint64_t *word3, int *op);
uint64_t efifo_dpi_counter(int port, int index);
int efifo_dpi_violations(void);
void efifo_dpi_keep_output(int columns, int codes);
const char *efifo_dpi_last_error(void);

#ifdef __cplusplus
}
#endif

#endif
